Checks outside sign-off
=======================

Three checks cover what the sign-off run does not measure. The first
simulates the top in four states from an unknown start and watches its
control outputs. The second shifts a pattern through every scan chain of a
stitched layout. The third measures the clock tree and the hold cells of a
layout at the slow corner. Each check prints its progress, ends with a line
``N passed, N failed`` and exits non-zero when any item fails. An input that
is missing, a run that crashes or times out, and a report line that cannot be
read all count as failures.

Running the checks
------------------

The targets are in ``scripts/checks.mk``, which the top Makefile includes.
The tool commands they use are in ``tools/checks.mk``, and every file they
write goes under ``build/checks``. The checks read what the flow has already
built and never start a stage, so run ``make synth``, ``make place`` or
``make cts`` first.

.. table:: Targets

   ====================  ==================================  ==============================================
   target                input (make variable)               default
   ====================  ==================================  ==============================================
   ``check-control``     ``CONTROL_NETLIST``                 the synthesized netlist
   ``check-scan``        ``SCAN_LAYOUT``, ``SCAN_REPORT``    the placed database and its chain report
   ``check-clock``       ``CLOCK_LAYOUT``                    the routed database, else the clock tree stage
   ``own-checks``        all of the above                    runs the three checks, even after a failure
   ``own-checks-bad``    the same inputs                     shows that each check fails on a bad input
   ====================  ==================================  ==============================================

Give a variable on the command line to check another build, for example
``make check-clock CLOCK_LAYOUT=build/route/results/ihp-sg13g2/bandaisan_mtr/base/5_route.odb``.
``CONTROL_NETLIST`` takes a Verilog netlist or a layout database, from which
the router writes the netlist first. ``SCAN_REPORT`` defaults to the chain
report of the placement, where the chains are stitched, and serves every later
stage of the same build.

Control outputs
~~~~~~~~~~~~~~~

``scripts/control_known.py`` runs the testbench ``tests/gate/control_known_tb.sv``
on the RTL and then on the netlist. Both runs use the kit's cell models, with
their timing paths off, and the kit's functional SRAM models. The bench starts
with every input unknown and both clocks running, and checks that at least
one control output is unknown at that point, which shows that the state
really starts unknown. It then asserts both resets, releases them after 24
core cycles, reads and writes registers, reads an unmapped address, streams
sample frames, starts a measurement and takes its packet while
``res_tready`` stalls the stream on some cycles. It clears the interrupt,
resets each domain alone while the frames run, and reads ``ID`` again.

From the 12th core cycle of the reset to the end of the run, ``res_tvalid``,
``res_tlast``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` and all 16 bits of
``scan_out`` are sampled at every falling edge of either clock, and none may
be unknown. The bus responses, the packet of 513 beats and the rise and fall
of ``irq`` are checked as well, so that a design that does nothing cannot
pass. The coefficient, correction and sum memories are never written, so the
result data are unknown throughout, and the check shows that this does not
reach the control outputs.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` reads the chain lengths from the report that the
stitching wrote. The router then traces each chain in the layout itself, from
``scan_in[c]`` through the scan data pins, the lockup latch and any buffers
or inverters to ``scan_out[c]``, counts the inversions on the way, and writes
the layout's netlist. Every chain must end at its own scan output with the
reported length. The bench ``tests/gate/scan_shift_tb.sv`` holds ``scan_en``
and ``test_mode`` high and both resets inactive, and runs both clocks at
40 ns in phase. Each chain of ``L`` flops is filled with a walking ``0011``,
shifted by one place for each chain, and then gets a pseudo-random tail, for
``2 L + 16`` shifts in all. Because the flops start unknown, ``scan_out[c]``
must stay unknown for the first ``L`` shifts and then give every bit sent,
exactly ``L`` shifts later and inverted when the traced inversions are odd.
A chain that is one flop short or long therefore fails, and so does any
wrong bit.

Clock tree
~~~~~~~~~~

``scripts/clock_tree.tcl`` runs in the router on ``CLOCK_LAYOUT``. It reads the
slow corner (1.08 V, 125 C) and the constraints, propagates the clocks and
removes the early and late derates, so that the figures are those of the tree
itself. A routed layout is extracted and a placed one is estimated from its
placement. Each clock is walked from its port through buffers, inverters and
clock gates to the clock pins of the flip-flops, the lockup latch and the
SRAMs. The latency of a sink is its clock arrival. The mean is taken over the
registers of that clock.

.. table:: Clock tree limits

   ==========================  =====================================================  ================
   item                        measured over                                          limit
   ==========================  =====================================================  ================
   ``<clock>_insertion``       latest latency of any sink                             3.0 ns or less
   ``<clock>_skew``            latest minus earliest latency, SRAM pins included      0.6 ns or less
   ``<clock>_registers``       each register's latency against the mean               within 0.15 ns
   ``<clock>_sram_lead``       mean minus the latency of each SRAM clock pin          0.2 to 0.3 ns
   ``<clock>_transition``      slew at every pin of every clock net                   0.5 ns or less
   ``hold_buffers``            area of hold cells against all standard cells          under 2%
   ==========================  =====================================================  ================

A hold cell is one whose name starts with ``hold``, as the repair names the
cells it adds, or whose master is a delay cell (``sg13g2_dlygate*``). Set
``HOLD_CELL_NAMES`` and ``HOLD_CELL_MASTERS`` if the repair changes. The
standard cell area leaves out the macros and the fill and decap cells.

Bad inputs
----------

``make own-checks-bad`` runs each check on a copy of its input that a script
in ``tests/cases`` breaks, and passes only when every planted fault is
reported.

.. table:: Planted faults

   ========================  ==============================================  ===========================
   script                    fault                                           must fail
   ========================  ==============================================  ===========================
   ``unknown_irq.tcl``       data input of the ``irq`` flop left undriven    ``irq`` in the netlist run
   ``scan_enable_cut.tcl``   scan enable of the last flop of chain 5 tied    ``chain_5``
                             low
   ``bad_clock_tree.tcl``    three delay cells before one register, four     ``clk_core_registers``,
                             buffers before the COEF clock pin, the leaf     ``clk_core_skew``,
                             clock buffer with the longest net made the      ``clk_core_sram_lead``,
                             weakest, and delay cells named as hold cells    ``clk_core_transition``,
                             for 3% of the cell area                         ``hold_buffers``
   ========================  ==============================================  ===========================

Results
-------

The results below are from the RTL at 8d998e6, its synthesized netlist, and
the placed and clock tree databases that ``make cts`` built from that netlist
with the flow at e232ebe and the clock tree settings that are not yet
committed. No routed database exists yet.

.. table:: Results on the current build

   ==================  =============================================  ====================  ========
   check               input                                          result                time
   ==================  =============================================  ====================  ========
   ``check-control``   RTL and synthesized netlist                    28 passed, 0 failed   6 s
   ``check-control``   RTL and netlist written from ``4_cts.odb``     27 passed, 1 failed   12 s
   ``check-scan``      ``3_place.odb`` with its chain report          18 passed, 0 failed   3 s
   ``check-scan``      ``4_cts.odb`` with the same report             18 passed, 0 failed   6 s
   ``check-clock``     ``4_cts.odb``, estimated from placement        9 passed, 1 failed    2 s
   ==================  =============================================  ====================  ========

Every planted fault of the bad inputs was reported, in 10 s for the three.

The control outputs stay known on the RTL and the synthesized netlist, where
``scan_out`` is tied low. On the netlist of the clock tree stage ``scan_out``
is unknown at every sample, because in the functional mode it shows the last
flop of each chain, and 15 of the 16 chains end on datapath flops that have
no reset and hold unknown data from the unwritten memories::

   netlist FAIL scan_out: unknown in 7707 samples, first at 112.0 ns, bits efff unknown at times and efef at the end

Every chain shifts correctly on the placed and the clock tree databases, and
the clock tree between the flip-flops did not cost a bit. The clock tree
meets its insertion, skew, register and transition limits, and its hold
cells take 1.10% of the cell area. Nine SRAM clock pins lead the mean
register arrival by more than 0.3 ns::

   FAIL clk_core_sram_lead     0.210 to 0.339 ns ahead of the mean at 36 pins, 9 outside 0.2 to 0.3 ns

.. table:: Clock tree of ``4_cts.odb``

   ============  =========  ========  ========================  ===========  ==========
   clock         insertion  skew      registers about the mean  SRAM lead    transition
   ============  =========  ========  ========================  ===========  ==========
   clk_core      2.876 ns   0.410 ns  -0.059 to +0.071 ns       0.210 to     0.328 ns
                                                                0.339 ns
   clk_fabric    0.843 ns   0.011 ns  -0.009 to +0.002 ns       none         0.139 ns
   ============  =========  ========  ========================  ===========  ==========

Limits
------

Both simulations run without timing. They show the logic of the reset,
unknown and shift paths, not setup or hold, which the sign-off timing covers.
The shift check compares only at the scan outputs and does not read the
flops inside a chain, so two faults that cancel out in one chain could pass.
The capture cycle of a scan test is not simulated. The clock tree figures of
a placed layout come from the placement estimate. Extraction of a routed
layout was tried only on a trial route made for this purpose, not on a build
of the flow.
