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

Readout at five cycles a tone
-----------------------------

The readout change of release 1.1 (a tone every five cycles, three divider
steps in each stage and an output FIFO of 11 entries) was reviewed by
reviewers who had only the requirements and the changed plan, and who worked
concrete cases through it. Their figures assumed the earlier 13 entries and a
latency of 33 cycles, so the rows below give the figures of the design as
built. Every finding was a gap in the text. The RTL already behaved as the
specification now states, and no RTL was changed. Rows F1 to F3 are faults
of the text, and rows Q1 to Q4 are open questions that led to new text.

.. list-table:: Findings on the readout
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The header beat was not counted among the places. With ``res_tready`` low for 100 cycles from the readout start, six tones would be read while the header waits, and 13 beats would meet 12 places. In continuous mode with ``FRAMES`` = 1 and the stream stalled over the packet boundary, the next packet could start while the last one still held places, and its header could fall behind its own beats.
     - high
     - Gap in the text. The RTL already counts a place for the header from the start, and the measurement control holds the next readout start until the last beat of the packet before is taken. The Readout section states both rules and that two packets never share the FIFO.
     - unit bench ``readout``: the stream low for 100 cycles from the start (513 beats in order, the header and five tones in 11 places at the end of the stall), a stall from the last read of one packet past its end and again over the start of the next, and an assertion that the FIFO is never written while full. An RTL copy that leaves the header out of the count fails the first two and the assertion. Unit bench ``measure_ctrl`` checks that no readout starts during a readout.
   * - F2
     - The plan gave the FIFO depth but neither the number of places nor the rule for a read. Read as 11 places, reads are delayed, ``readout_cycles`` rises from 1,303 to 1,456 and the last sums are read at start + 1,431 instead of 1,278.
     - medium
     - Gap in the text. The RTL holds 12 places (11 entries and the output register) and reads a tone only with two places free. The Readout section states the places, the read rule, the latency of 29 cycles that the depth assumes, and the two entries needed for every five cycles added to the pipeline.
     - unit bench ``readout``, packets without back-pressure: 255 intervals of exactly five cycles between tone reads, ``readout_cycles`` exactly 1,303 and the last read at start + 1,278. An RTL copy with 10 entries fails all three.
   * - F3
     - The plan gave the last read as start + 1,282 in one place and implied start + 1,277 or 1,278 in another, and the model used 1,275. This cycle decides when the next continuous measurement latches its settings.
     - low
     - Gap in the text. The RTL reads the receiver B sums of tone 255 at start + 1,278 and starts the next measurement four cycles later. The Readout section defines the last sums read as that read and gives both cycles. The model's lower bound for the last read is now 1,278, and the generated cases are unchanged.
     - unit bench ``readout``: last read at start + 1,278 and ``reading_done`` at start + 1,282 in the packets without back-pressure. Model self-check and the case generator with ``--verify``.
   * - Q1
     - Under back-pressure a tone can be read later than its slot. A bus access to a correction memory granted by slot position could then meet a delayed read.
     - low
     - The RTL grants the bus in every cycle without a readout read and gives the read priority. The Readout section states this and the wait of at most two cycles.
     - unit bench ``readout``: bus reads and writes during random back-pressure, acknowledged within six cycles of the request (four without a wait)
   * - Q2
     - A place freed by a handshake could be reused for a read in the same cycle, which would put ``res_tready`` in front of the memory enables and the bus arbitration.
     - low
     - The RTL decides a read from counts registered at the start of the cycle. The Readout section states it.
     - unit bench ``readout``, packets without back-pressure (``readout_cycles`` exactly 1,303)
   * - Q3
     - With ``CORRECT`` latched at 0, the plan did not say whether the correction memories are still read, which decides the cycles left to the bus.
     - low
     - The RTL reads them only with ``CORRECT`` at 1. The Readout section states it.
     - unit bench ``readout``: 512 cycles with correction reads in each packet with corrections and none in each packet without. An RTL copy that always reads fails.
   * - Q4
     - The bound on back-pressure was given for each stall, so many stalls could seem to add up.
     - low
     - The Readout section gives the bound for a packet: no pattern of back-pressure makes ``readout_cycles`` exceed 1,303.
     - unit bench ``readout``, every packet (random, long and short stalls, a stall from the start and one over a packet boundary)

No fault was found in the other cases, which covered the timing with and
without back-pressure, the slot and divider schedules, bus writes in the free
slots, both references, ``CORRECT`` at 0, zero references, resets and sample
faults during a packet, and the start of the next continuous measurement.

Shift-register followers in the chains
--------------------------------------

The change of the Test section that lets a flip-flop stay plain behind the
flip-flop whose output it copies (a shift-register follower) was reviewed by
a reviewer who had only the requirements and the changed plan, and who worked
concrete cases through it. Rows S1 and S2 are faults of the text, and rows T1
to T3 are open questions that led to new text or stay open.

.. list-table:: Findings on the followers
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A follower behind another clock gate than its driver arrives 0.25 ns late and misses hold by about 0.2 ns at the fast corner. Making it a scan flip-flop, as the text said, adds only the multiplexer's delay, so hold still fails, and a delay cell later put on its data net seemed to end its status as a follower.
     - medium
     - The text now says that the change to a scan flip-flop is a preference, that what hold still misses is repaired with delay cells like any other path, and that buffers and delay cells on a follower's data net change nothing, since it still copies its driver. The flow does so: hold repair pads followers' data nets like any end.
     - sign-off hold in both modes at every corner; the scan shift simulation (``make check-scan``) through every chain of each revision's final layout
   * - S2
     - A flip-flop drives two copies directly. Both match the definition, but only one can shift behind it. A reader who keeps both plain and puts the second behind the first builds a chain that loses a bit.
     - low
     - The text now says that a flip-flop may stay plain, and that of several flip-flops behind one driver one is its follower and the others are scan flip-flops, as ``flow/scan_followers.tcl`` chooses them.
     - the chain trace of ``make check`` and the scan shift simulation
   * - T1
     - Where a chain's length falls inside a run of followers, the text said nothing of the cut.
     - low
     - The text now says that the first follower of the next chain becomes a scan flip-flop, which the stitching does (7 such cuts in build r11_25).
     - the chain balance and trace of ``make check``
   * - T2
     - Full scan and the hand-off: a test pattern generator must know the followers, and the hand-off views hold no chain description.
     - low
     - The text says that followers are chain cells that copy their driver, so every flip-flop stays loadable and observable through its chain. The chain order, followers included, is written by the placement stage (``scan_chains.txt`` under the build's reports) and is not among the hand-off views. This stays open.
     - not covered: no test pattern generator is run
   * - T3
     - Whether the two fabric flip-flops behind the core-down synchronizer may be followers, and whether a chain may end on one.
     - low
     - They may be followers, since they copy the flip-flop before them in both modes. The rule that no chain ends on a synchronizer's first stage is unchanged, and the stage names keep synchronizer stages out of the followers.
     - the chain trace of ``make check`` (last flop of each chain)

The other cases showed no fault: a delay line in shift and in capture, fault
coverage of a follower's data net, clock and output by the chain flush, a
ring of flip-flops, a follower behind another clock gate in functional, shift
and capture cycles, synchronizer pairs, the chain that passes from the
fabric domain to the core domain, the resets, and the balance of 16 chains.
Three questions of the reviewer were about text that the change does not
touch: what drives each reset in test mode, whether ``rst_core_n`` must be
held high while shifting for the core-down flag, and the clock of the lockup
latch (the Floorplan document's Scan section gives it). They are outside this
change and were left as the plan states them.

Core reset in the register crossing
-----------------------------------

In release 1.1 a core reset of three cycles that fell just after the address
phase of a high-half memory write let the core write the word with the low
half that the reset had cleared. The change of the Register crossing section
that mends it (the slave's ``x_down_seen``) was reviewed by a reviewer who had
only the requirements and the changed documents, and who worked concrete
cases through it edge by edge. Row K1 is the fault that led to the change,
rows K2 to K5 are the review's findings.

.. list-table:: Findings on the register crossing
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A high-half write waits for the acknowledge of the low half to fall, and ``rst_core_n`` falls just after its address phase for three cycles and 3 ns. Before the slave sees the flag it raises the request, the core arms in its first cycle out of reset, and the high half is written above a ``STAGING`` of 0, while the transfer ends with ERROR.
     - high
     - The slave's ``x_down_seen``: after its reset the core accepts no request before it has seen the slave see the reset, and then only one that it has seen low.
     - unit bench ``ahb_slave`` (a cut high half in three windows and a cut ``FRAMES`` write, eight clock phases and eight fall times; the earlier RTL fails 54 words and 32 writes), testbench run ``core_reset``
   * - K2
     - The low half of a word ends OKAY, a core reset follows, and the high half is written afterwards, or retried alone after it ended with ERROR. It ends OKAY above a ``STAGING`` of 0.
     - high
     - No change to the design: ``STAGING`` is a core register, and the register map gives its reset value. The interface specification now lists the case among the outcomes, and asks for both halves again after a core reset.
     - not covered by a test
   * - K3
     - The text did not say when ``x_down_seen`` falls after a fabric reset alone. Read as held high until a core reset ends, it stays high, and the next core reset arms the core at once, so a request raised before the slave sees that reset is performed.
     - medium
     - The design specification defines ``x_down_seen`` at every fabric edge: high in the slave's reset, otherwise whether the slave sees the flag and holds no request. The RTL already did so.
     - unit bench ``ahb_slave`` (a fabric reset first, and a power-up that releases ``rst_core_n`` first, each before a cut high half)
   * - K4
     - The integration notes timed the first access after power-up from the rise of ``rst_core_n`` alone. With ``rst_fabric_n`` released later, the access falls in the slave's reset or its ERROR response.
     - low
     - The first access comes six or more fabric cycles after the later of the two rises.
     - text only
   * - K5
     - Two core resets in close succession. The core's synchronizer of ``x_down_seen`` still holds the level of the first reset when the second ends, and arms the core before the slave has seen the second.
     - low
     - The core reset clears that synchronizer. Test mode holds the clear off, so that ``rst_core_n``, which test mode passes straight to the core's synchronous resets, reaches no recovery check of ``clk_core`` while shifting.
     - unit bench ``ahb_slave`` (a second core reset swept over 92 ns around the edge at which the slave sees the first end, at four clock phases)

The review also corrected two statements of the figures: the slave sees the
flag clear three to five cycles after ``rst_core_n`` rises (the flag itself
clears earlier), and it acts on a core reset from the third fabric edge after
the fall. No fault was found in the other cases: the shortest core reset at
every point of a transfer, with the acknowledge on its way back, and while
the slave waits for an acknowledge to fall; an address phase right after a
core reset ends; a fabric reset alone, during, overlapping or ending just
before a core reset; and power-up in either order.
