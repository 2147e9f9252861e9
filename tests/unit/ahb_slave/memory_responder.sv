// Memory port responder for the register bank testbench

module memory_responder #(
    parameter int ADDR_BITS = 9
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 req,
    input  logic                 write,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [63:0]          wdata,
    output logic                 ack,
    output logic [63:0]          rdata
);

    localparam int WORDS = 1 << ADDR_BITS;

    logic [63:0] words [WORDS];
    int          delay_min = 0;
    int          delay_max = 4;
    int          countdown;
    bit          waiting;
    int          writes;
    int          reads;

    initial begin
        for (int i = 0; i < WORDS; i++) begin
            words[i] = {$urandom, $urandom};
        end
        ack     = 1'b0;
        waiting = 1'b0;
        writes  = 0;
        reads   = 0;
    end

    // answer a request after a random delay, writing the word only at the acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            ack     <= 1'b0;
            waiting = 1'b0;
        end else if (ack) begin
            ack <= 1'b0;
        end else if (req) begin
            if (!waiting) begin
                waiting   = 1'b1;
                countdown = $urandom_range(delay_max, delay_min);
            end
            if (countdown == 0) begin
                waiting = 1'b0;
                ack     <= 1'b1;
                if (write) begin
                    words[addr] = wdata;
                    writes++;
                end else begin
                    rdata <= words[addr];
                    reads++;
                end
            end else begin
                countdown--;
            end
        end else begin
            waiting = 1'b0;
        end
    end

endmodule
