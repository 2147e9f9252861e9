Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a reading of the plan against the
requirements that worked concrete cases through it. Each row below is a
fault that could be shown with a failing case, the fix that the design
specification now carries, and the test or run that covers it. Rows R1 to R7
come from the first review and rows C1 to C6 from the second.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write request is raised, ``rst_core_n`` pulses low for 8 ns, and the core, out of reset, still samples the request high and performs the write, while the master is told ERROR. Transfers are also accepted while the core is in reset.
     - high
     - A fabric-domain core-down flag, set at once by the core reset, refuses transfers with ERROR. A transfer waiting at a core reset ends with ERROR. The core accepts a request only after it has seen the request low since its own reset.
     - testbench run ``core_reset`` (reset in mid-traffic, during a pending write, three-cycle pulse, access in the first cycle after), unit bench ``ahb_slave``
   * - R2
     - The SRAM clock offset of 0.4 to 0.6 ns breaks the 0.6 ns skew target against a late gated register, and leaves a hold miss at every SRAM input at the slow corner.
     - high
     - Offset of 0.2 to 0.3 ns, registers within 0.15 ns of their mean, and one delay cell budgeted on each of about 1,060 SRAM address and data inputs (about 1% of the cell area).
     - clock and hold-buffer check on every routed run and sign-off hold at both corners; the tree stage trims each SRAM clock leaf after the tree is built, and run ``cts_8`` gives 0.393 ns between all sinks, 1.62% hold buffers and all 36 SRAM pins 0.206 to 0.288 ns ahead (``runs/clock_tree.rst``)
   * - R3
     - Clock-gate groups stop macros that another unit uses, so the readout reads stale sums and a correction write over the bus never acknowledges.
     - medium
     - SRAM clock pins are never gated, an idle macro has its memory enable low, and each group's enable covers every unit that uses its registers.
     - testbench runs ``workload`` (every tone of every packet) and ``registers`` (every window written and read back between and during measurements)
   * - R4
     - A change of ``REFSEL`` in mid-measurement mixes two phase references in one sum, and a change during readout splits a packet between them.
     - medium
     - Reference, frame count, gains, FFT scaling, settle count and the correction switch are latched at a start and reported in the header. A write takes effect at the next start, whose first frame acquires if the reference changed.
     - testbench run ``swapped_ref`` (``REFSEL`` written in mid-measurement and during a readout)
   * - R5
     - With one lane the buses take turns, so every strobe looks misplaced and warm-up restarts for ever.
     - low
     - Both buses keep their own tap histories and the checks follow ``LANES``. The mode is specified and not built.
     - first synthesis cell count in the runs record, which records the choice of ``LANES`` = 2
   * - R6
     - The first outline is not 4:1, and an outline from utilization alone can be narrower than the south row.
     - low
     - Utilization counts cells and macros over the core, and the outline is the larger of the 62% strip and the smallest 4:1 strip that holds the rows.
     - floorplan target script in CI; run ``place_5`` gives a 3.999:1 outline at 62.0% utilization with the south row inside it
   * - R7
     - ``clk_core`` and ``rst_core_n`` at the centre of the south edge lie under COEF, which is flush with the edge.
     - low
     - Both pins sit in the gap west of COEF, and the trunk rises through the gaps beside COEF and DRIFT.
     - floorplan target script (pin sides and keep-outs) and the routed layout of ``signoff_1`` with every net routed
   * - C1
     - ``rst_core_n`` falls 0.3 ns after the clock edge of a bus write to coefficient word 20. The address register clears inside the macro's hold window and an unrelated word changes. Simulation and timing analysis both miss it.
     - high
     - The core reset is synchronized on both edges and applied synchronously, so every register that drives an SRAM input changes only at a clock edge and is timed.
     - timing analysis of every SRAM input, testbench run ``core_reset`` (every coefficient read back after a reset during bus writes)
   * - C2
     - ``rst_core_n`` falls just before a fabric edge while a read waits. The flag reaches the slave's state and response logic by paths of different length, and the transfer ends with OKAY or hangs.
     - medium
     - The core-down flag passes two more fabric flip-flops without reset, and the slave reads only their output.
     - unit bench ``ahb_slave`` (core reset during a waiting read), testbench run ``core_reset``
   * - C3
     - In continuous mode a new FFT scaling is latched at the next start while a frame is half through the FFT, so the first accumulated frame mixes two schedules.
     - medium
     - The scaling is part of each frame's settings, taken at the frame's first word and used in every FFT step. A measurement accumulates only frames that began after its start.
     - testbench runs ``workload`` and ``saturation`` (``FFT_SCALE`` written during a continuous measurement, the next packet using the new schedule on every frame)
   * - C4
     - A write in the first fabric cycle after ``rst_fabric_n`` rises is taken while the slave is still in reset and completes with OKAY, and nothing is written.
     - medium
     - The slave holds ``ahb_hreadyout`` low until its internal reset ends, then gives one two-cycle ERROR response.
     - testbench run ``fabric_reset``, unit bench ``ahb_slave``
   * - C5
     - A fabric reset clears the crossing's address and data while the core is accepting them, so the write is lost or lands in the wrong register.
     - medium
     - The crossing's address, data and direction registers have no reset and the core captures them once. After a fabric reset the slave sends no request until it sees the acknowledge low.
     - testbench run ``fabric_reset`` (the register holds its old or its new value), unit bench ``ahb_slave``
   * - C6
     - A strobe fault during frame 60 of 100 leaves the sums undefined, and a fault during readout either cuts the packet or starts the next measurement on damaged history.
     - medium
     - A fault discards unfinished sums and restarts all frames after warm-up and acquire (``RESTARTED`` in the header). A packet already begun completes, and the next measurement waits for the warm-up.
     - testbench run ``faults`` (gap during accumulation, fault during a readout)
