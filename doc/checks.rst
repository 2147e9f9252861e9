Checks outside sign-off
=======================

Three checks cover what the sign-off run does not measure. The first
simulates the top in four states from an unknown start and watches its
control outputs. The second shifts a pattern through every scan chain of a
stitched layout. The third measures the clock tree and the hold cells of a
layout. Each check prints its progress, ends with a line
``N passed, N failed`` and exits non-zero when any item fails. An input that
is missing, a run that crashes or times out, and a report line that cannot be
read all count as failures.

Four more checks hold the hand-off and the extended-temperature revision to
the layout. ``make check`` holds the placed design to the floorplan
(``doc/floorplan.rst``). ``make views-check`` holds the hand-off views of a
revision to each other and to its layout (``scripts/views/check_views.py``).
``make xt-frozen-check`` holds the revision's macros and supply wiring to the
base (``scripts/check_xt_frozen.py``). ``make equiv-route`` and
``make xt-equiv`` prove the base's routed netlist against its synthesized one
and the revision's routed netlist against the base's, with the scan held off.
``make equiv-route-rtl`` and ``make xt-equiv-rtl`` prove each revision's
routed netlist against the RTL itself, with the scan held off and the scan
outputs kept.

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
   ``check-scan``        ``SCAN_LAYOUT``, ``SCAN_REPORT``    the final layout and the placement's chain report
   ``check-clock``       ``CLOCK_LAYOUT``                    the database after the hold ECO, else the
                                                             routed one, else the clock tree stage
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
wrong bit. The trace also writes the chain description
(``chains.csv``), which ``make views`` writes from the same script as
``NAME_scan_chains.csv``. The check reads the base's final layout by
default; the revision's sign-off and CI give it the revision's final layout.

Clock tree
~~~~~~~~~~

``scripts/clock_tree.tcl`` runs in the router on ``CLOCK_LAYOUT``. It reads the
slow corner (1.08 V, 125 C), or the fast one (1.32 V, -40 C) with
``CLOCK_CORNER=fast``, and the constraints, propagates the clocks and
removes the early and late derates, so that the figures are those of the tree
itself. A routed layout is extracted, with each via's resistance taken from
the technology LEF as sign-off takes it (the platform's estimate settings give
Via1 to Via4 and the top vias a tenth of that), and a placed one is estimated
from its placement. Each clock is walked from its port through buffers, inverters and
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

The SRAM lead window was derived at the slow corner, so at the fast corner
the leads are listed and not judged. ``CLOCK_LIST_SRAMS=1`` lists every SRAM
clock pin's lead.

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
   ``moved_macro.py``        one macro of the revision moved 10 um east      ``macros``
                             (``make xt-frozen-check-bad``)
   ``plant_fault.py``        a pin taken out of the LEF, a Liberty arc       each one by name
   (``scripts/views``)       moved by 50 ps, a ``source`` line in an SDC,
                             an input made an output in the pin order
                             (``make views-check-bad``)
   ========================  ==============================================  ===========================

A copy of the revision's routed netlist with one NAND gate made a NOR was
found different by the proof that ``make xt-equiv`` runs. ``make
equiv-route-rtl-bad`` makes the first AND gate of the base's routed netlist
an OR and requires the proof against the RTL to find the difference; it did
in 88 s (run ``equiv_rtl_1``).

Own checks at sign-off
----------------------

``make signoff`` runs, for each revision, its own checks and then the whole
sign-off run, and fails when any of them fails. For the base these are
``own-checks``, ``check``, ``views-check``, ``equiv-route`` and
``equiv-route-rtl``, and for the extended-temperature revision
``xt-route-checks``, ``xt-frozen-check``, ``xt-equiv``, ``xt-equiv-rtl``,
``check-clock`` and ``check-scan`` on its layout and ``views-check
REVISION=xt``. A failed check does not stop the
sign-off run, so that one run shows every miss. The own checks are part of the
Makefile itself, so a checkout without ``scripts/checks.mk`` does not build at
all::

   Makefile:215: scripts/checks.mk: No such file or directory
   make: *** No rule to make target 'scripts/checks.mk'.  Stop.

Results
-------

The figures are from the own checks of ``make signoff`` in a clean clone at
commit ``165cfa4`` (run ``record_1_3``, release 1.3), on each revision's
final layout.

.. table:: Results of the own checks (``record_1_3``)

   ========================  ============================================  ==================================
   check                     input                                         result
   ========================  ============================================  ==================================
   ``check-control``         RTL and synthesized netlist                   28 passed, 0 failed
   ``check-scan``            each revision's final layout                  18 passed, 0 failed, in each
                                                                           revision
   ``check-clock``           routed layout after the ECO, slow corner      10 passed, 0 failed, in each
                                                                           revision
   ``check``                 ``3_place.odb`` against the floorplan         14 passed, 0 failed
   ``views-check``           each revision's views and final layout        48 passed, 0 failed, in each
                                                                           revision
   ``xt-route-checks``       revision, func and shift                      0 failed in each mode
   ``xt-frozen-check``       revision against the base                     3 passed, 0 failed
   ``equiv-route``           base routed netlist against synthesized one   equivalent
   ``equiv-route-rtl``       base routed netlist against the RTL           equivalent (76 s)
   ``xt-equiv``              revision's routed netlist against the base's  equivalent
   ``xt-equiv-rtl``          revision's routed netlist against the RTL     equivalent (296 s)
   ========================  ============================================  ==================================

The clock check, extracting with the technology LEF's vias, gives at the slow
corner 2.961 ns of insertion, all sinks within 0.393 ns, registers -0.127 to
+0.111 ns about their mean (-0.121 to +0.110 ns in the revision), SRAM clock
pins 0.224 to 0.283 ns ahead, and hold cells at 1.40% (base) and 1.85%
(revision) of the cell area. The scan check shifted through all 16 chains of
each final layout, with 10,135 scan flops, 7,027 plain followers and one
lockup latch; the tree stage had turned 281 followers into scan flops with
their scan input on their data net.

Limits
------

Both simulations run without timing. They show the logic of the reset,
unknown and shift paths, not setup or hold, which the sign-off timing covers.
The shift check compares only at the scan outputs and does not read the
flops inside a chain, so two faults that cancel out in one chain could pass.
The capture cycle of a scan test is not simulated. The clock tree figures of
a placed layout come from the placement estimate.
