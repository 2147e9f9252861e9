Integration notes
=================

Bandaisan-MTR is delivered as one flat hard macro, ``bandaisan_mtr``, with
its 20 SRAM macros inside. You place it as a block in the chip, connect its
supply straps from the chip's TopMetal2 grid, balance the chip's clock trees
to its insertion delay and route to its pins on Metal2 to Metal4. A second
revision, ``bandaisan_mtr_xt``, has the same outline and pins and differs
for the chip only in its timing views and antenna figures.

The figures below name the run or file they come from. They are those of
release 1.3: ``record_1_3`` is the recording run of both revisions at commit
``165cfa4``, and ``release_1_3`` the release run, whose final layouts are the
same to the cell and from which the hand-off views in ``build/views/base``
and ``build/views/xt`` are built (``runs/release_1_3.rst``). The figures of
earlier releases are in those releases' own copies of this file.

Outline and placement
---------------------

.. table:: Outline of the base revision (``record_1_3``, LEF)

   ==============  ========================  ===============================
   item            size (um)                 note
   ==============  ========================  ===============================
   die             5506.08 x 1379.70         LEF ``SIZE``, origin at 0 0
   core            5486.88 x 1357.02         9.6 um in at the sides, 11.34 um
                                             at top and bottom
   ==============  ========================  ===============================

The LEF is of ``CLASS BLOCK`` and gives no ``SYMMETRY``, so a placer treats
R0 as its only legal orientation. Every view assumes R0: the pin order file,
the LEF pins and the Liberty and SPEF views that were built from the R0
layout. A mirrored placement would need a LEF that allows it and views of
their own, and would also move the pin edges away from the neighbours they
are chosen for on the south, north and west sides.

The LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over
the whole outline. Only TopMetal2 is free above the block, and you may route
chip signals and supply across it there. The LEF carries no halo. The core
margin above keeps the block's own cells 9.6 um and 11.34 um from the die
edge, and the chip places nothing over the outline below TopMetal2.

Pins
----

``views/bandaisan_mtr_pins.csv`` is the reference for every signal pin.
It gives each pin's direction, edge, layer and offset (the centre of the
pin along its edge, measured from the die's lower left corner). Sign-off
compares it with the pin order that ``make views`` writes from the final
layout. The pin placer orders the pins within their planned spans, so the
offsets follow each release's layout: the table gives release 1.3's. Every
pin is a 0.2 um by 0.72 um rectangle at the die edge.
On the north and south edges two pins often share one offset, one on Metal2
and one on Metal4.

.. table:: Pin groups (``views/bandaisan_mtr_pins.csv``)

   =====================================================  =====  ==============  ====================  =====
   pins                                                   edge   layers          offset (um)           count
   =====================================================  =====  ==============  ====================  =====
   ``smp0_*``                                             south  Metal2, Metal4  140.64 to 156.00      34
   ``clk_core``                                           south  Metal2          2282.40               1
   ``rst_core_n``                                         south  Metal4          2360.16               1
   ``smp1_*``                                             south  Metal2, Metal4  5349.60 to 5364.96    34
   ``res_*``                                              north  Metal2, Metal4  2558.88 to 2752.80    67
   ``scan_*``, ``test_mode``                              west   Metal3          231.42 to 544.74      34
   ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``   west   Metal3          682.50 to 1147.86     93
   =====================================================  =====  ==============  ====================  =====

The sample buses come from the digitizer on the south side, the result
stream goes to the measurement processor on the north side, and the bus and
test pins face west. The functions of the ports are in
``doc/interface.rst``.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal1 straps that run north to south
over the core, 2.2 um wide at a pitch of 30.24 um for each net
(``flow/pdn.tcl``). The two nets alternate 15.12 um apart. In the LEF of
``record_1_3``, ``VDD`` has 181 straps centred from x = 34.72 um to
5477.92 um and ``VSS`` has 182 from x = 19.60 um to 5493.04 um, each
reaching from about y = 11 um to 1369 um. Inside the block the straps feed the Metal1 rails and the Metal5
straps over the SRAMs. Every 40 um gap between macros holds at least one
strap.

Connect the chip's horizontal TopMetal2 straps to these straps with TopVia2
at every crossing. At the chip level this is a macro grid with a TopMetal1
to TopMetal2 connection, for example:

.. code-block:: tcl

   define_pdn_grid -name mtr -macro -instances u_mtr -voltage_domains CORE
   add_pdn_connect -grid mtr -layers {TopMetal1 TopMetal2}

The power of the workload run is 137.1 mW at the typical corner
(``record_1_3``).

The block's own static IR drop is 0.75 mV (0.062%) on ``VSS`` and
0.57 mV (0.048%) on ``VDD`` against a limit of 3% (``record_1_3``). The
analysis took ideal sources at the block's TopMetal1 pin shapes (181 for
``VDD`` and 182 for ``VSS``), so these figures are the block's share on top of
whatever the chip's grid loses down to the straps. No share of a chip IR
budget was assessed.

Clocks
------

Both clocks have their own trees inside the block. The table gives the
mean clock arrival at the block's registers, which is the insertion delay
to balance the chip's trees against, and the spread of the registers that
face the ports. The ``shift`` mode gives the same arrivals.

.. table:: Clock insertion (release 1.3, run ``record_1_3``, ``clock_arrival_*`` and ``port_skew``)

   ==============  ==================  ===============  ================
   clock           corner              mean arrival     port registers
                                                        within
   ==============  ==================  ===============  ================
   ``clk_core``    slow 1.08 V 125 C   2.973 ns         0.112 ns
   ``clk_core``    typ 1.20 V 25 C     1.962 ns         0.117 ns
   ``clk_core``    fast 1.32 V -40 C   1.364 ns         0.106 ns
   ``clk_fabric``  slow 1.08 V 125 C   1.031 ns         0.020 ns
   ``clk_fabric``  typ 1.20 V 25 C     0.664 ns         0.021 ns
   ``clk_fabric``  fast 1.32 V -40 C   0.458 ns         0.020 ns
   ==============  ==================  ===============  ================

The mean arrival of ``clk_core`` is 0.685 ns later at the slow corner than
in release 1.2 (2.288 ns), because the new layout's tree reaches the lane
clock gate one level further down (``runs/release_1_3.rst``); balance the
chip's tree to the new figure. The report gives a clock skew of 0.295 ns
(``record_1_3``). The project's clock check puts every ``clk_core`` sink of
the same tree within 0.393 ns at the slow corner, SRAM clock pins included,
with an insertion delay of 2.961 ns; the SRAM clock pins lead the registers
by 0.224 to 0.283 ns, inside the planned 0.2 to 0.3 ns, and every register
arrives within -0.127 to +0.111 ns of the registers' mean, inside the
planned 0.15 ns (``record_1_3``). The Liberty models carry
the tree as minimum and maximum clock tree paths from each clock pin, so the
chip's clock tree tool can balance to them from the models.

Port timing
-----------

The budgets below are in ``constraints/bandaisan_mtr.sdc``, and the
sign-off configuration holds the same values in its ``[[timing.port]]``
tables. The first figure is the minimum delay and the second the maximum,
outside the block. Every input is driven by ``sg13g2_buf_2`` and every output
loaded with 20 fF.

.. table:: Port budgets in the ``func`` mode

   ================================================  ==============  ===========  ===========
   ports                                             clock           input (ns)   output (ns)
   ================================================  ==============  ===========  ===========
   ``smp0_*``, ``smp1_*``                            ``clk_core``    0.0, 3.0
   ``res_tready``                                    ``clk_core``    0.0, 3.2
   ``res_tdata``, ``res_tvalid``, ``res_tlast``      ``clk_core``                 0.0, 3.2
   ``ahb_*`` inputs                                  ``clk_fabric``  0.0, 9.0
   ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``  ``clk_fabric``               0.0, 10.0
   ``irq``                                           ``clk_fabric``               0.0, 10.0
   ``scan_in[0]``                                    ``clk_fabric``  0.0, 2.0
   ``scan_in[15:1]``, ``scan_en``, ``test_mode``     ``clk_core``    0.0, 2.0
   ``scan_out``                                      ``clk_core``                 0.0, 2.0
   ================================================  ==============  ===========  ===========

``clk_core`` has a period of 8 ns and ``clk_fabric`` 20 ns. The setup
uncertainty is 0.24 ns on ``clk_core`` and 0.6 ns on ``clk_fabric``, and the
hold uncertainty 0.04 ns on both. In the ``shift`` mode both clocks run at
40 ns, the scan ports get 10.0 ns on each side and the functional ports keep
their budgets. Every scan port has a quarter of the core period on the
tester's side, 2.0 ns in the ``func`` mode and 10.0 ns in the ``shift``
mode. This holds for ``scan_in[0]`` too, although chain 0 starts in the
``clk_fabric`` domain. The resets are asynchronous at the pins. Their paths into the
synchronizers are bounded to one core period (8 ns) with no hold check.

Each budget counts from the mean clock arrival at the block's registers,
because the constraints reference a register clock pin near that mean rather
than the clock port. The chip's flops at the other end of a port are
therefore assumed to be clocked at the insertion delay of the table above.
Balance the chip's tree to it, or take the difference out of the budget.

Two kinds of view carry the port timing:

* The standalone SDC files of each mode hold the budgets, drivers, loads,
  clock uncertainties and the block's 5% derates, with nothing sourced.
  Use them when you time the block flat in the chip.
* The Liberty models carry the block's own port timing at each corner, in
  one set for each mode. Use them when you time the chip with the block as
  a cell. What they hold is described under `Timing models`_ below.

Hand-off views
--------------

``make views`` builds the views of the base revision in
``build/views/base/``, and ``make views REVISION=xt`` those of the
extended-temperature revision in ``build/views/xt/``. Give ``VIEWS_DIR`` to
build them in another folder, for example
``make views VIEWS_DIR=build/views_try``. Both revisions name their files
after the block's cell, ``bandaisan_mtr``. Nothing in these folders is
committed.

.. table:: Views of one revision, ``NAME`` being the block name

   ============================================  ===================================================
   file                                          contents
   ============================================  ===================================================
   ``NAME.gds``                                  final layout merged with the layouts of the 20 SRAM
                                                 macros, copied only once every macro cell is found
   ``NAME.lef``                                  abstract with pins, supply straps, obstructions and
                                                 antenna figures
   ``NAME_slow.lib``, ``_typ``, ``_fast``        timing model of the ``func`` mode at each corner
   ``NAME_shift_slow.lib``, ``_typ``, ``_fast``  timing model of the ``shift`` mode at each corner
   ``NAME.v``, ``NAME_pwr.v``                    netlist without and with supply connections, cells
                                                 without signal pins left out
   ``NAME_slow.spef``, ``_typ``, ``_fast``       one nominal extraction with the capacitance scaled
                                                 by 1.12, 1 and 0.88, as sign-off does
   ``NAME_func.sdc``, ``NAME_shift.sdc``         constraints of each mode, standing alone
   ``NAME_pins.csv``                             pin order, as committed in ``views/``
   ``NAME_scan_chains.csv``                      chain description: every element of each chain in
                                                 shift order (see Scan)
   ============================================  ===================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' -55 C libraries).

Timing models
~~~~~~~~~~~~~

Each model is one cell, ``bandaisan_mtr``, written from the final layout in
a session of its own with only the libraries of its corner loaded, since
the fast model would otherwise take slow delays. The library inside is
named after the file (``bandaisan_mtr_shift_slow``). Use the ``func`` set
for the chip's functional timing and the ``shift`` set for scan shift at
40 ns.

Every input is taken from an ideal edge with no driver delay. The setup,
hold and recovery arcs include the block's 5% derates. The clock-to-output
arcs are nominal, so the chip applies its own derates to them.

.. table:: Arcs of the timing models

   =========================================================  ===============================  =============================
   ports                                                      ``func``                         ``shift``
   =========================================================  ===============================  =============================
   ``smp0_*``, ``smp1_*``, ``res_tready``                     setup and hold, ``clk_core``     as ``func``
   ``ahb_*`` inputs                                           setup and hold, ``clk_fabric``   as ``func``
   ``scan_in[0]``                                             setup and hold, ``clk_fabric``   as ``func``
   ``scan_in[15:1]``                                          setup and hold, ``clk_core``     as ``func``
   ``res_tdata``, ``res_tvalid``, ``res_tlast``               clock to output, ``clk_core``    as ``func``
   ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``  clock to output, ``clk_fabric``  as ``func``
   ``scan_out``                                               none                             clock to output, ``clk_core``
   ``rst_core_n``                                             setup, ``clk_core``, and         as ``func``
                                                              recovery, ``clk_fabric``
   ``rst_fabric_n``                                           recovery, ``clk_fabric``         as ``func``
   ``clk_core``, ``clk_fabric``                               period, pulse width, minimum     as ``func``
                                                              and maximum clock tree path
   =========================================================  ===============================  =============================

The resets get the checks that the block's own timing puts on them. In
both modes, ``rst_core_n`` reaches the D input of the first flop of its
synchronizer, which gives a setup arc on both edges, and the asynchronous
clear of the two flops of the core-down flag in the AHB slave, which gives
a recovery arc on the rising edge. ``rst_fabric_n`` clears the flops of its
synchronizer, and in the ``shift`` mode, where ``test_mode`` bypasses the
synchronizers, also every fabric flop with a reset. The model writer
writes a recovery check as a setup arc, so ``make views`` finds in the same
session which checks each reset reaches and labels those arcs
``recovery_rising``. The values are the writer's.

The following is left out of the models:

* Hold and removal arcs at the resets, because the constraints set no hold
  check on the reset paths. The synchronizers resolve a release close to a
  clock edge.
* The constraints' bound of one core period on the reset paths, which
  counts from the pin and not from a clock edge. No Liberty arc can carry
  it, so the models time the resets against the clock instead.
* Arcs of ``scan_en`` and ``test_mode``, which each mode holds constant.
  Neither the constraints nor the models time them.
* Arcs of ``scan_out`` in the ``func`` mode, where ``scan_en`` holds it low,
  of ``res_tdata[5:2]``, which are constant, and of ``ahb_htrans[0]``, which
  drives no gate.
* The constraints' exceptions that name an endpoint (``-to``), which can
  only make a model tighter than the block.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` holds the views to each other and to the layout. It
compares the outline of the LEF and the layout, the pins with the pin order
and the committed copy, the ports and supplies of the LEF, netlists and
every Liberty model, the slacks of each standalone SDC with those of the
project's constraints, and the scale of each SPEF.

It also holds each of the six models to the block's own timing at the same
mode and corner. Each timing runs in a session of its own, on wires
extracted afresh from the routed layout and scaled as the corner's SPEF.
Every port is timed from the clock edge at its clock pin, with no
uncertainty and no outside load, and the resets without their bound of one
core period. An arc passes within 5 ps of the block or within 1% of its
value, whichever is larger, which is what sign-off allows between a rebuilt
Liberty file and its committed copy, with no allowance for any arc. The
check also fails on a missing arc and on an arc of a kind that the block
does not time, such as a recovery check written as setup.

.. table:: Largest difference of each model from the routed block (base revision of release 1.3, run record_1_3, ps)

   =========  ========  ========  ========
   mode       slow      typical   fast
   =========  ========  ========  ========
   ``func``   7.19      6.09      2.61
   ``shift``  12.72     6.81      4.78
   =========  ========  ========  ========

The arcs that differ by more than 5 ps lie within 1% of their value.

On the earlier layout r11_5, whose input ports reached their gates without a
buffer, the setup arcs of ``ahb_haddr`` came out up to 88 ps longer in the
models than in the block's own timing, and two arcs of the shift models
(``res_tready`` hold, ``scan_out`` clock to output) were longer as well. With
the ECO stage's buffer at every input port all arcs agree within the
tolerance (also on the layout of run record_try_1, before the macro gap),
and the check allows no excess.

``make views-check-bad`` plants one fault at a time in copies of the views
and passes only when each is reported: a pin taken out of the LEF, a setup
arc of the typical model moved 50 ps later, a hold arc of the fast model
moved 50 ps earlier, the recovery arc of ``rst_fabric_n`` in the slow
``shift`` model written as setup, a sourced file in the functional SDC and
an input turned into an output in the pin order.

Antennas
--------

The LEF carries antenna figures for every signal pin except
``ahb_htrans[0]``, which drives no gate because the slave reads only
``ahb_htrans[1]``. Outputs carry their driver's diffusion area, and inputs
their gate area and the cumulative area ratio that the block's own wires
already reach.

In the base LEF of release 1.3 (``build/views/base/bandaisan_mtr.lef``,
run ``record_1_3``), the largest ``ANTENNAMAXAREACAR`` of each of the 146
inputs with figures is 150 to 200 for 11 inputs and above 200 for 14, each
of which carries a diode inside the block (``ANTENNADIFFAREA``):

.. table:: Inputs above an area ratio of 200 (base LEF, ``ANTENNAMAXAREACAR``)

   ===========================================================  ==========
   pins                                                         area ratio
   ===========================================================  ==========
   ``ahb_haddr[2]``, ``[3]``, ``[4]``, ``[5]``, ``[7]``         498 to 480
   ``ahb_hwdata[6]``                                            477
   ``scan_in[2]``                                               449
   ``ahb_haddr[6]``                                             334
   ``res_tready``, ``ahb_hwrite``, ``ahb_hwdata[4]``, ``[27]``  274 to 246
   ``scan_in[8]``, ``[5]``                                      230 to 227
   ===========================================================  ==========

Release 1.0's LEF had three inputs above 200. On release 1.1's first
layout (run ``record_1_1``), ``ahb_hwdata[17]``, ``[23]`` and ``[26]`` each
drove a single inverter of placement repair that stood 580 to 690 um in
from the west edge, so the pin's own wire was long; the inputs of this
layout were not examined one by one. The figures move from layout to layout
with the routing of the pins' nets: ``record_1_1c`` had 19 inputs above 200
with ``ahb_hwdata[19]`` highest at 651, and release 1.1's ``record_1_1d`` 18
with ``res_tready`` highest at 516. Release 1.2's base LEF (``release_1_2``)
had 6 above 200, with ``ahb_hwdata[9]`` highest at 520.

The block's own nets break no antenna rule (``record_1_3``). The chip's wire
to a pin adds to the ratio, though. Run the chip's antenna check with this
LEF, and put a diode or a layer jump close to the block on the chip nets of
the inputs listed here and of those above 150.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and independent. You
can assert either alone, and in either order.

``rst_core_n`` passes a two-flop synchronizer in the core domain on both its
fall and its rise, and the core registers reset synchronously from it.
Hold it low for at least three ``clk_core`` cycles with the clock running.
A core reset returns every register to its reset value, stops a measurement,
clears the lanes' alignment and drops a packet in progress (``res_tvalid``
falls). The SRAM contents are kept.

While the core is in reset, the fabric side holds a core-down flag and
answers every transfer with ERROR. A transfer still waiting for the core
ends with ERROR, and may or may not have taken effect. The slave sees the
flag clear three to five ``clk_fabric`` cycles after ``rst_core_n`` rises. A
transfer whose address phase comes within two fabric cycles of the rise gets
ERROR, and one that comes six or more fabric cycles after it completes
normally.

``rst_fabric_n`` resets the AHB-Lite slave and the fabric side of the
crossing at once and is released through a two-flop synchronizer. The core
keeps running. ``ahb_hreadyout`` is low, with ``ahb_hresp`` low, at the first
three rising edges of ``clk_fabric`` after the rise (four when the rise comes
just before an edge), and the slave then gives one two-cycle ERROR response,
which ends any transfer whose address phase came during the reset. A
transfer still waiting when ``rst_fabric_n`` falls also ends with this
ERROR.

At power-up, assert both with both clocks running, release them in any
order, and start the first register access six or more fabric cycles after
the later of the two rises.

Scan
----

Every flip-flop is in one of 16 chains, with ``scan_in[c]`` and
``scan_out[c]`` at each end, and each chain holds 1,072 or 1,073 flops (run
``record_1_3``). Most are scan flops. The 7,027 others are plain flops
that copy another flop of their clock and shift right behind it in its
chain, so a shift moves them exactly as a scan flop would be moved
(``doc/plan.rst``, section Test). A test pattern generator must model them as
chain cells that take their driver's value in the capture cycle.
``NAME_scan_chains.csv`` describes each chain as traced in the final
layout: one row for each element in shift order, with its instance, its
cell, its kind (``scan``, ``follower`` or ``lockup``), the clock port and
edge at its clock pin (``clk_core+``), and ``1`` where the value at its data
pin is the inverse of what entered ``scan_in[c]`` (none is, in release
1.1). Chain 0 starts with the 100 flops of the fabric domain
and passes to core flops through the lockup latch ``scan_lockup_0``
(``sg13g2_dllrq_1``), which is open while ``clk_fabric`` is low. The other
chains lie in the core domain.

.. table:: Test pins

   ===============  ============================================================
   pin              use
   ===============  ============================================================
   ``scan_en``      high to shift, which also opens every clock gate
   ``test_mode``    high in test to bypass both reset synchronizers, so that the
                    reset pins hold the flops out of reset while shifting
   ``scan_in``      chain inputs
   ``scan_out``     chain outputs, gated by ``scan_en`` and low in functional use
   ===============  ============================================================

Hold ``scan_en`` and ``test_mode`` low in functional use. Shift at 25 MHz
(40 ns) on both clock ports, the rate that the sign-off limits give, with
both resets held high, and drive both ports from one tester clock with
their rising edges together.

Chain 0 is the only path of the shift that crosses between the clocks. Its
lockup latch passes the last fabric bit while ``clk_fabric`` is low, and the
first core flip-flop takes it at the next rising edge of ``clk_core``, so the
edges may stand apart by nearly half a period. The shift mode times this
path with the clock trees of the layout, the derates and the sign-off
uncertainties (``make shift-offset``). Its setup slack is the time by which
``clk_core`` may rise before ``clk_fabric`` at the pins, and its hold slack
the time by which it may rise after:

.. table:: Clock offset allowed while shifting

   ===============  ==================  ==================
   revision         ``clk_core`` early  ``clk_core`` late
   ===============  ==================  ==================
   base             18.176 ns           20.012 ns
   xt               18.177 ns           19.991 ns
   ===============  ==================  ==================

The figures are the smaller of the slow and fast corners (the slow corner
sets the early limit and the fast corner the late one), from the sign-off
runs of ``record_1_3``. Keep ``clk_core`` within 18 ns of ``clk_fabric``
either way. Every other chain lies in one clock domain and does not depend
on the offset.

The project's scan check shifts every chain of each revision's final layout
with both clocks from one edge and the cells' timing off. The capture cycle
of a scan test was not simulated.

Revisions
---------

.. table:: Revisions

   ======================  ==================================  =================================================
   item                    ``bandaisan_mtr`` (base)            ``bandaisan_mtr_xt`` (extended temperature)
   ======================  ==================================  =================================================
   constraints             ``constraints/bandaisan_mtr.sdc``   ``constraints/bandaisan_mtr_xt.sdc``, which
                                                               reads the base file
   hold uncertainty        0.04 ns                             0.06 ns on both clocks, in every mode and corner
   max transition          1.0 ns, clock nets 0.5 ns           0.7 ns, clock nets 0.5 ns
   layout                  full flow                           ECO on the base's final routed layout
   sign-off configuration  ``signoff/bandaisan_mtr.toml``      ``signoff/bandaisan_mtr_xt.toml``
   ======================  ==================================  =================================================

The extended-temperature revision repairs the base's final layout to its
tighter limits (``make xt``). It keeps the floorplan, the macros, the pins,
the supply grid and the clock tree, and locks every unchanged cell. Only the
nets it touches are routed again. Its sign-off configuration freezes the
ports, pins, pin order, outline, clock tree and logic against the base, and
allows at most 3% of the base's 148,200 placed instances to be added or
resized and 1% to be moved. ``make xt-frozen-check`` holds its macros and
supply wiring to the base, and ``make xt-equiv`` proves its routed netlist
against the base's.

Nothing changes for the chip at the pins. The revision has the same ports,
pin order and outline, and the same supply straps. You need its new timing
views (Liberty, SPEF, SDC and netlists) and its own LEF for the antenna
check, because the nets that the ECO routes again can change the antenna
figures of the pins they reach. In release 1.3 (run ``record_1_3``) its ECO
added 1,386 cells, resized 111 (1.01% of the base's 147,685 instances) and
moved 37, left no net over 0.7 ns and took hold cells to 1.85% of the cell
area (``runs/release_1_3.rst``). Its clock tree is the base's.

Open items
----------

Releases 1.0, 1.1 and 1.2 are signed off in both revisions
(``runs/release_1.rst``, ``runs/release_1_1.rst``, ``runs/release_1_2.rst``),
and so is release 1.3 (commit ``c2aa7a6``, run ``release_1_3``,
``runs/release_1_3.rst``). The open items of release 1.3 are:

* ``signoff/pending`` lists ``mutant_survivors``: four mutants of the
  sign-off draw survive the testbench (``tb/README.rst``).
* The plain followers in the chains (see Scan) need a test pattern generator
  that models them; the chain description names each one. The description
  is a table of this project's own form, not a standard test format.
* Sign-off did not run the kit's extra rules or the density check, and
  treated the SRAM macros as black boxes in DRC and LVS. The chip's own
  checks must cover these. The extra rules were run once on both final
  layouts of release 1.1 and found nothing (run drc_extra_1, README), and
  not on those of releases 1.2 and 1.3.
* A core reset between the low and the high half of a memory word leaves
  ``STAGING`` at 0, so write both halves again after a core reset (interface
  specification, Requests that meet).
* The block's share of a chip IR budget and the antenna ratios of the chip
  nets at the block's inputs are left to the chip.
* The pins were not kept from release 1.2: 186 of the 264 signal pins moved
  along their edges, by up to 313 um, and 32 changed between Metal2 and
  Metal4, each within its edge and span. A chip built for release 1.2 must
  take the new pin order and LEF, and balance its tree to the later
  ``clk_core`` arrival (see Clocks).
