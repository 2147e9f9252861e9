Bandaisan-MTR interface specification
=====================================

This document gives what is seen at the ports and registers of
``bandaisan_mtr``, fully enough to verify the block from it. The processing
and number formats behind the results are in the design specification.

Ports
-----

.. table:: Ports

   ==================  =====  ======  ============  ======  ================================================
   port                dir    width   clock         side    function
   ==================  =====  ======  ============  ======  ================================================
   ``clk_core``        in     1                     south   core clock, 125 MHz
   ``rst_core_n``      in     1                     south   core reset, active low
   ``clk_fabric``      in     1                     west    fabric clock, 50 MHz
   ``rst_fabric_n``    in     1                     west    fabric reset, active low
   ``smp0_valid``      in     1       clk_core      south   lane 0 word valid
   ``smp0_frame``      in     1       clk_core      south   lane 0 frame strobe, on word 0
   ``smp0_data``       in     32      clk_core      south   lane 0 word, Q in 31:16, I in 15:0
   ``smp1_valid``      in     1       clk_core      south   lane 1 word valid
   ``smp1_frame``      in     1       clk_core      south   lane 1 frame strobe
   ``smp1_data``       in     32      clk_core      south   lane 1 word
   ``res_tdata``       out    64      clk_core      north   result beat
   ``res_tvalid``      out    1       clk_core      north   result valid
   ``res_tlast``       out    1       clk_core      north   last beat of a packet
   ``res_tready``      in     1       clk_core      north   result ready
   ``ahb_hsel``        in     1       clk_fabric    west    slave select
   ``ahb_haddr``       in     16      clk_fabric    west    byte address
   ``ahb_htrans``      in     2       clk_fabric    west    transfer type
   ``ahb_hwrite``      in     1       clk_fabric    west    write
   ``ahb_hsize``       in     3       clk_fabric    west    transfer size
   ``ahb_hwdata``      in     32      clk_fabric    west    write data
   ``ahb_hready``      in     1       clk_fabric    west    bus ready
   ``ahb_hreadyout``   out    1       clk_fabric    west    slave ready
   ``ahb_hrdata``      out    32      clk_fabric    west    read data
   ``ahb_hresp``       out    1       clk_fabric    west    response, 1 for ERROR
   ``irq``             out    1       clk_fabric    west    interrupt, active high level
   ``scan_en``         in     1                     west    scan shift enable
   ``test_mode``       in     1                     west    test mode, bypasses reset synchronizers
   ``scan_in``         in     16                    west    scan chain inputs
   ``scan_out``        out    16                    west    scan chain outputs
   ==================  =====  ======  ============  ======  ================================================

Hold ``scan_en`` and ``test_mode`` low in functional use. HBURST and HPROT
are not ports, because the slave ignores them.

Sample buses
------------

Each bus delivers one word per core cycle while streaming. A frame is 512
consecutive valid words with ``smpN_frame`` high on the first. Both buses
must start their frames in the same cycle and keep ``valid`` in step. Even
words carry receiver A (lane 0 reference 1, lane 1 reference 2) and odd
words receiver B (test port 1, test port 2). What breaks these rules, and
what the block then does, is in the design specification (Sample capture).

Result stream
-------------

The block is an AXI4-Stream master. A packet is one header beat and 512
ratio beats, two for each bin from 0 to 255 (T1/Ra, then T2/Ra), with
``res_tlast`` on the last. The beat formats are in the design specification
(Readout). ``res_tvalid`` stays high until its beat is taken, and the beat
holds while ``res_tready`` is low. A core reset drops a packet in progress.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. Every other size, an unaligned address and an unmapped address
get a two-cycle ERROR response and have no effect. IDLE and BUSY transfers
get a zero-wait OKAY. A NONSEQ or SEQ transfer is accepted when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Writes to read-only registers
and read-only bits are ignored.

Every accepted transfer crosses to the core domain and back. At 125 and
50 MHz this takes 5 wait states for a register, or for a low half written to
a memory window, and 6 or 7 for a memory word. A memory word that waits two
core cycles for its macro, as a correction word can while the readout runs,
takes up to 8. A transfer whose address phase comes in the last cycle of an
OKAY transfer before takes one or two wait states more, and one whose address
phase comes in the next cycle up to one more. After a fabric reset the slave
sends no request to the core before the ninth rising edge of ``clk_fabric``
after ``rst_fabric_n`` rises (the tenth when the rise comes just before an
edge), so a transfer whose address phase comes before then takes up to three
wait states more. A transfer whose address phase comes before the tenth
rising edge of ``clk_fabric`` after ``rst_core_n`` falls (the eleventh when
the fall comes just before an edge) can also take up to three wait states
more. In all, 5 to 10 wait states occur, except that a memory
word that waits two core cycles for its macro can take 11 as the first
transfer after a fabric reset.

The slave gives ERROR, and performs nothing, while the core is in reset or
its reset has just ended (the core-down flag in the design specification).
A transfer still waiting for its acknowledge when the slave sees the
core-down flag ends with ERROR. One whose acknowledge is already on its way
back when the core reset comes may end with OKAY, and has then taken
effect. The slave sees the end of a core reset three to five fabric cycles
after ``rst_core_n`` rises, so a transfer whose address phase comes within
two fabric cycles after the rise gets ERROR, and one that comes six or more
fabric cycles after it completes normally.

After its own reset, ``ahb_hreadyout`` is low, with ``ahb_hresp`` low, at the
first three rising edges of ``clk_fabric`` after ``rst_fabric_n`` rises (four
when the rise comes just before an edge), and the slave then gives one
two-cycle ERROR response. This assumes the usual interconnect, in which
``ahb_hready`` comes from a default slave while no slave is selected. A
transfer whose address phase comes in the first fabric cycle after
``rst_fabric_n`` rises therefore ends with ERROR. That ends any transfer
whose address phase came while the slave was in reset, and a transfer still
waiting when ``rst_fabric_n`` falls also ends with this ERROR. A master that
had no transfer waiting ignores it, because ``ahb_hresp`` is only read in a
data phase of this slave.

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` of the core registers, passed
through a two-flop synchronizer into the fabric domain and driven from a
fabric flip-flop. A fabric reset clears this synchronizer and flip-flop, so
``irq`` is low from the fall of ``rst_fabric_n`` to the fifth rising edge of
``clk_fabric`` after its rise (the sixth when the rise comes just before an
edge).

Registers
---------

.. table:: Register map

   ======  ===============  ====  ==========  ===============================================================
   offset  name             type  reset       fields
   ======  ===============  ====  ==========  ===============================================================
   0x000   ``ID``           RO    0x4D545201  identification
   0x004   ``CTRL``         RW    0x0         0 ``START`` (write 1, reads 0), 1 ``CONTINUOUS``, 2 ``CORRECT``
   0x008   ``STATUS``       RO    0x0         0 ``BUSY``, 1 ``ALIGNED``, 2 ``WARM``, 3 ``READOUT``
   0x00C   ``FAULT``        W1C   0x0         0 ``GAP``, 1 ``STROBE``, 2 ``STEP``
   0x010   ``REFSEL``       RW    0x0         0 active reference, 0 for R1, 1 for R2
   0x014   ``FRAMES``       RW    0x1         15:0 frames averaged ``N``
   0x018   ``GAIN``         RW    0x0401      3:0 ``GAIN_PHASE``, 11:8 ``GAIN_RATE``
   0x01C   ``FFT_SCALE``    RW    0xFF        7:0 bit ``s`` halves FFT step ``s``
   0x020   ``SETTLE``       RW    0x0         3:0 settle frames
   0x024   ``IRQ_ENABLE``   RW    0x0         0 ``PACKET``, 1 ``FAULT``
   0x028   ``IRQ_STATUS``   W1C   0x0         0 ``PACKET``, 1 ``FAULT``
   0x02C   ``MEAS_COUNT``   RO    0x0         15:0 packets sent since the core reset
   0x030   ``FRAME_COUNT``  RO    0x0         15:0 frames begun since the core reset
   0x034   ``STAGING``      RW    0x0         low half of the next 64-bit memory word
   ======  ===============  ====  ==========  ===============================================================

``STATUS.WARM`` is high when the frame in progress had three clean,
consecutive frames before it. It is taken at each frame's first word and
clears two cycles after a fault, while ``ALIGNED`` clears in the fault cycle.
``STATUS.READOUT`` is high from the readout start until two cycles after the
last beat of its packet is taken.

``IRQ_STATUS.PACKET`` is set when the last beat of a packet is taken.
``IRQ_STATUS.FAULT`` is set by every sample fault, whether or not its
``FAULT`` bit is already set. The registers sit in the core domain and a
core reset returns them to their reset values. Settings written while a
measurement runs, except ``CTRL.CONTINUOUS``, take effect at its next
start (see Measurement sequence in the design specification). Bits not
named read 0.

Memory windows
--------------

.. table:: Memory windows

   ===============  ==========================  =========  ====================================
   offsets          memory                      words      word ``j``
   ===============  ==========================  =========  ====================================
   0x1000-0x17FF    coefficients                256 x 64   channel ``j``, tap ``t`` in 16t+15:16t
   0x2000-0x2FFF    corrections, lane 0         512 x 64   ``j = 2k + r``: bin ``k``, receiver ``r``
   0x3000-0x3FFF    corrections, lane 1         512 x 64   as lane 0
   ===============  ==========================  =========  ====================================

Word ``j`` of a window is at ``base + 8 j``: its low half (bits 31:0) at
``+0`` and its high half (bits 63:32) at ``+4``. A write to a low half only
loads ``STAGING``. A write to a high half writes the whole word, with the
written value above and ``STAGING`` below, in one SRAM write. So write the
low half, then the high half, of each word. A read of either half reads the
SRAM word and returns that half, and leaves ``STAGING`` alone. The SRAMs have
no reset, and a core reset keeps their contents.

Requests that meet
------------------

.. table:: Outcomes

   ==========================================  ===============================================================
   case                                        outcome
   ==========================================  ===============================================================
   bus access to coefficients while filtering  the filter bank reads every other cycle, and the bus takes a
                                               free cycle; a write applies to the first read after it, so a
                                               frame in progress may use old and new taps, which is the
                                               writer's concern
   bus access to corrections during readout    the readout has priority and the bus waits at most a few
                                               cycles; whether the tone being read uses the old or the new
                                               word is free, and tones read after the write ends use the new
   setting written during a measurement        takes effect at the next start; the running measurement and a
                                               packet in progress are unchanged
   ``START`` while ``BUSY``                     ignored
   ``CONTINUOUS`` cleared while ``BUSY``        the running measurement completes and no other starts
   ``FAULT`` or ``IRQ_STATUS`` clear and set    a bit set by the core in the same cycle as its clear stays set
   in the same cycle
   ``res_tready`` low                          readout stalls; no beat is lost or repeated, and frames that
                                               begin meanwhile are tracked and not accumulated
   core reset during a transfer                ERROR; the access may or may not have taken effect, and is
                                               never half done
   core reset between the two halves of a      ``STAGING`` returns to 0, so the high half is written above a
   memory word                                 low half of 0; after a core reset, write both halves again
   core reset alone                            core registers, measurement, alignment and the packet in
                                               progress are reset; SRAM contents are kept; the fabric side
                                               refuses transfers with ERROR until the reset has ended
   fabric reset alone                          only the slave and the fabric side of the crossing reset; the
                                               core runs on, and a register access in flight completes in the
                                               core or not at all
   sample fault during a measurement           sums discarded, measurement restarts after warm-up
                                               (``RESTARTED``), unless its readout has begun
   ==========================================  ===============================================================
