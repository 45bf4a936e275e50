Watzmann-SIC integration
========================

``sic_top`` is one hardened block holding the whole canceller of one 5 MHz
return carrier: eight residual banks, the crossbar and scheduler, and four
placements of the lane partition ``sic_lane``. The gateway chip places two of
them, one per carrier. Each runs on its own core clock and its own APB
clock, on IHP SG13G2. The same layout is signed off in two speed grades,
with the core clock at 115.2 MHz (8.68 ns, the specification's) and at
122.88 MHz (8.138 ns), and parts are binned. The cycle behaviour at every
port is the same in both, so the update latency of six cycles from a lane's
output to the bank write is 52.1 ns at 115.2 MHz and 48.8 ns at
122.88 MHz. These notes give what the chip must provide
around the block and how its views were made. Ports, registers and ordering
are specified in *Watzmann-SIC interface*, and the design behind them in
*Watzmann-SIC specification*.

``make handoff`` collects the views into ``build/handoff`` from the
signed-off build as it stands. Both levels are laid out at 8.138 ns
inside the chip interface of release 1.3 (*Watzmann-SIC release 1.5 grade
plan*). The figures below come from the sign-off runs lane-signoff-14 and
top-signoff-14 at 115.2 MHz and lane122-signoff-6 and top122-signoff-4 at
122.88 MHz, all four on the same two layouts, and from the flat runs
flat-14 (122.88 MHz, three corners), flat115-4 (115.2 MHz, slow) and
flat-shift-2 (scan shift, slow and fast), and from the power and IR drop
runs at the fast corner lane-peak-7, top-peak-7, lane122-peak-4 and
top122-peak-4. The top keeps release 1.3's outline, pins and TopMetal2
straps with their vias (sign-off's frozen check against the released
interface), so a chip that holds an earlier top takes the new one in the
same place. What changes for the chip is inside: timing views, netlist,
parasitics, the abstract's antenna values, decap, power and the clock
table. Figures marked *(est.)* are estimates.

Outline and pins
----------------

====================  ======================  ======================  ==============================
block                 die (um)                core (um)               placed
====================  ======================  ======================  ==============================
``sic_top``           3,071.04 x 2,260.44     3,062.4 x 2,245.32      by the chip, twice
``sic_lane``          1,281.6 x 646.38        1,276.8 x 638.82        in ``sic_top``, four times
====================  ======================  ======================  ==============================

Both sizes are from top-signoff-14 and lane-signoff-14. Inside the top, lanes
0 and 1 stand in R0 on the north edge of the core, with their lower left
corners at (234.24, 1,606.5) and (1,555.2, 1,606.5) um, and lanes 2 and 3
mirrored (MX) on its south edge at (234.24, 7.56) and (1,555.2, 7.56) um.

Every signal pin of the top lies on the die edge. The counts and places
below are those of the top-signoff-14 layout, the same as release 1.3's.

=====  ======================================  ====  ==================  ==================================
edge   ports                                   pins  layers              place along the edge (um)
=====  ======================================  ====  ==================  ==================================
west   ``seg_in_*``                            67    Metal3 34, Metal5   y 1,606.9 to 1,620.8
                                                     33
west   ``seg_out_*``                           67    Metal3 33, Metal5   y 640.1 to 653.9
                                                     34
east   ``desc_*``, ``llr_*``                   101   Metal3 50, Metal5   y 1,606.5 to 1,675.0, and
                                                     51                  ``desc_data[0]`` at 2,257.5
east   ``res_*``                               79    Metal3 39, Metal5   y 637.1 to 653.5
                                                     40
north  ``clk``, ``rst_n``, ``apb_*``,          111   Metal2 65, Metal4   x 1,515.8 to 1,555.2
       ``scan_*``                                    46
=====  ======================================  ====  ==================  ==================================

``desc_data[0]`` carries no field and is not read. The north pins sit in the
40 um gap between lanes 0 and 1, with ``clk`` on Metal2 at x = 1,541.28 um
and ``apb_clk`` next to it on Metal2 at x = 1,540.80 um, so the chip should
route the two clocks apart as soon as they leave the pins. The supply pins
are the TopMetal2 straps described under Supplies.

The top's abstract (``sic_top.lef``) closes every layer from Metal1 to
TopMetal2 over the whole outline, apart from the pins, so the chip routes
nothing across the block. The core starts 4.32 um inside the west and east
edges and 7.56 um inside the north and south edges. Every signal pin of
the abstract carries antenna values for the whole net behind it inside the
block: the gate area it reaches (``ANTENNAGATEAREA``, 0 on outputs), the
diffusion of its driver and diodes (``ANTENNADIFFAREA``), and its routed
metal and cut area per layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``). They are summed
from the routed layout by ``scripts/antenna_lef.py``, and the table
``sic_top_antenna.tsv`` beside the abstract lists them. The maximum
cumulative ratios (``ANTENNAMAX*CAR``) are those of the router's own check
of the routed block. A chip antenna check that reads the abstract therefore
sees the port buffers behind the inputs and the drivers behind the outputs,
so the chip's own antenna repair can judge each net to the block's pins,
and a diode at every pin is not needed. ``desc_data[0]`` is not
connected inside and carries gate and diffusion areas of 0. The views were
made for an R0 placement, and a mirrored one swaps the pin edges above.

What the chip provides
----------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =============================================================
port           requirement
=============  =============================================================
``clk``        core clock, 8.68 ns (115.2 MHz) or 8.138 ns (122.88 MHz) by
               grade, 260 ps setup and 50 ps hold uncertainty as signed off
``apb_clk``    APB clock, at most 50 MHz (20 ns was signed off), asynchronous
               to ``clk`` with no phase or frequency relation
``rst_n``      core domain reset, active low, asserted asynchronously
``apb_rst_n``  APB domain reset, active low, asserted asynchronously
=============  =============================================================

Each reset takes effect at once when asserted, without a running clock,
and is released through a two-flop synchronizer on its own clock, so
its rising edge needs no timing relation to either clock. The domain leaves
reset two cycles of its own clock after the rise, so that clock must run.
The two resets are independent, and what a reset of one domain alone does
at the ports is stated in *Watzmann-SIC interface*, section "Clocks and
resets". In short, no port accepts a transfer while the logic behind it is
in reset, an APB access during a core reset completes with ``apb_slverr``
unless the reset comes within two ``apb_clk`` cycles of the access's end,
and the first transfer after release is accepted normally. Inside the block
each reset port reaches its synchronizer and the test-mode bypass within one
core period (``set_max_delay`` from the ports). The assertion from the
synchronizers through their clear to the registers is not timed. With
``scan_mode`` high the synchronizers pass the port's reset straight
through, so in test mode the tester drives the registers' resets directly.

Port budgets
~~~~~~~~~~~~

Every port of the top is registered at its pin. A budget is the part of the
period that the chip's side of the port may take, counted from the mean
clock arrival at the block's registers (``at_mean_arrival`` in the
constraints). For an input it is the time from the clock edge until the
data reaches the pin, and the early figure is the earliest the data may
change. For an output it is the time that the chip's wire and capture
register need after the pin, and the early figure is how long past the
clock edge the chip may need the output held. Each port was timed as driven
by ``sg13g2_buf_2`` and loaded with 15 fF, so a weaker driver or a larger
load must come out of the budget.

===================  =================================================  =====  ===========  =====  =====
interface            ports                                              edge   clock        late   early
===================  =================================================  =====  ===========  =====  =====
segment stream       ``seg_in_*``, ``seg_out_*``                        west   ``clk``      4.7    0.0
descriptors, LLRs    ``desc_*``, ``llr_*``                              east   ``clk``      3.9    0.0
residual read        ``res_req_*``, ``res_rsp_*``                       east   ``clk``      3.5    0.0
APB                  ``apb_sel``, ``apb_enable``, ``apb_write``,        north  ``apb_clk``  8.0    0.0
                     ``apb_addr``, ``apb_wdata``, ``apb_rdata``,
                     ``apb_ready``, ``apb_slverr``
scan data            ``scan_in``, ``scan_out`` (functional mode)        north  ``clk``      half   0.0
all ports            shift mode, 40 ns period                           --     both         10.0   0.0
===================  =================================================  =====  ===========  =====  =====

All figures are in ns and hold in both grades, except the scan data ports,
which take half the core period (4.34 ns at 115.2 MHz, 4.069 ns at
122.88 MHz). In functional mode ``scan_en`` and ``scan_mode`` must be held
low.

The hand-off carries each level's constraints in two forms, both written
from the signed-off layout by ``scripts/handoff_sdc.tcl`` and loadable by
any OpenSTA-based timer as they stand:

* ``LEVEL_func_GRADE_CORNER.sdc`` and ``LEVEL_shift_CORNER.sdc`` (grade
  ``115m2`` or ``122m88``, corner ``slow``, ``typ`` or ``fast``) time the
  block from its netlist and parasitics. Every port delay counts from the
  clock pin of the register nearest the mean clock arrival at that corner,
  written out as ``-reference_pin``, so the budgets follow the block's own
  tree. The header names the pin and the mean.
* ``LEVEL_func_GRADE_pretree.sdc`` and ``LEVEL_shift_pretree.sdc`` are for a
  chip that times the block before its own clock tree is built. The delays
  count from the ideal clock edge, and
  the header gives the block's mean register clock arrival at each corner,
  which the chip's tree builder takes as the insertion delay of the block's
  clock pin.

``make handoff-sdc-check`` reads each corner file, and each pretree file
at every corner, in a session of its own on the hand-off netlist and
parasitics, and compares the worst setup and hold slack of every port group
with the same session reading the project's own constraints. Every group
agrees within 1 ps, or the hand-off stops. The project's constraints, which
sign-off reads, use a helper of the sign-off command to find the reference
pin, and that helper is not part of the hand-off.

Clock entry and insertion delay
-------------------------------

Both clocks enter at the middle of the north edge. ``clk`` runs down the
gap between lanes 0 and 1, which holds no rows for 665 um, to the tree's
root at the gap's mouth in the north band on the die's centre line, where
the twelve lane and bank clock gates sit. The pin thus sees about 0.1 pF of
wire, which the chip's driver must drive. Each lane gets
its gated branch at its clock pin and has its own tree inside. The chip's
tree should deliver ``clk`` to the pin so that the chip's registers at the
block's ports are clocked at the block's mean arrival below. Any difference
between the two comes out of the port budgets. The top has a new clock
tree, so its mean differs from release 1.5's (2.54, 1.59 and 1.04 ns at
slow, typical and fast), release 1.4's (2.46, 1.53 and 1.00 ns) and that
of the layout of f935487 (2.47, 1.52 and 0.98 ns), and a
chip built for an earlier top must balance ``clk`` to the table below. The
table holds for both grades, since the layout is the same.

.. list-table::
   :header-rows: 1

   * - corner
     - both levels, every register (flat-14)
     - skew, both levels (flat-14)
     - top's registers, mean (top122-signoff-4)
     - inside a lane from its pin, mean (lane122-signoff-6)
     - ``apb_clk``, mean (top122-signoff-4)
   * - slow
     - 2.55 to 2.80
     - 0.25
     - 2.51
     - 0.97
     - 1.07
   * - typical
     - 1.59 to 1.78
     - 0.20
     - 1.58
     - 0.61
     - 0.65
   * - fast
     - 1.05 to 1.21
     - 0.16
     - 1.04
     - 0.41
     - 0.40

All figures are in ns from the clock pin driven by ``sg13g2_buf_2``. The
flat figures are the latest arrival with the 5% late derate, over the
18,738 core clock registers of both levels. Each lane's registers have
their mean, midway between early and late arrival as in the constraints,
at 2.48 to 2.56 ns (slow), 1.54 to 1.62 ns (typical) and 1.01 to 1.07 ns
(fast). The 142 spare flops of the top and the 72 of each lane are on no
clock tree and are not counted. The sign-off means lie midway between
early and late arrival and count only the top's own registers, because the
top's run times each lane by its abstract. The limits across both levels
are 5.1 ns of insertion and 0.8 ns of skew. The Liberty views of the top
carry clock tree paths for the top's own registers only, so the chip
should balance to this table rather than to the views.

Supplies
--------

The chip's supply comes in on the top's TopMetal2 straps, which are its
``VDD`` and ``VSS`` pins. They are 6 um wide and run east to west across the
core (x 4.32 to 3,066.72 um), VDD and VSS alternating 37.8 um apart, so each
net repeats every 75.6 um. There are 29 VDD and 30 VSS straps, the top one a
VSS strap at y = 2,219.96 um. Below them, pairs of 4 um TopMetal1 straps
every 75.6 um join Metal5 straps and the Metal1 rails, and a Metal5 grid
crosses each bank's Metal4 supply pins. Each lane's supply pins are its own
TopMetal1 straps, 4 um wide, VDD and VSS 30 um apart (each net every 60 um),
which the TopMetal2 straps cross and join.

The static IR drop limit is 3% per rail across the block, shared as 1%
inside a lane and 2% in the top. Each level was fed at ideal sources on its
own supply pins (the top on its TopMetal2 straps, a lane on its TopMetal1
straps) and run on the sustained workload at the typical corner and at the
fast corner (1.32 V, -40 C), where the supply current is highest, at the
core clock of each grade. VDD is the worse rail in every run of the
table, and the table gives its drop.

=====  =======  ==========  =================  ==========  =============  ============
level  corner   clock       run                power (mW)  IR drop (%)    IR drop (mV)
=====  =======  ==========  =================  ==========  =============  ============
lane   typical  115.2 MHz   lane-signoff-14    20.9        0.043          0.52
lane   typical  122.88 MHz  lane122-signoff-6  22.3        0.046          0.55
lane   fast     115.2 MHz   lane-peak-7        25.5        0.044          0.58
lane   fast     122.88 MHz  lane122-peak-4     27.2        0.047          0.62
top    typical  115.2 MHz   top-signoff-14     151.0       0.094          1.13
top    typical  122.88 MHz  top122-signoff-4   160.8       0.100          1.20
top    fast     115.2 MHz   top-peak-7         185.2       0.092          1.22
top    fast     122.88 MHz  top122-peak-4      197.1       0.098          1.30
=====  =======  ==========  =================  ==========  =============  ============

The top's power holds its own cells, the eight banks and the four lanes,
each lane counted with its own run at the same corner and clock. Power
scales with the clock, 6.5% more at 122.88 MHz than at 115.2 MHz. Across
both levels the drop at 122.88 MHz is thus 0.15% (1.75 mV of 1.20 V) at
typical and 0.15% (1.92 mV of 1.32 V) at fast, and at 115.2 MHz 0.14%
(1.65 mV) and 0.14% (1.80 mV). The drop in the chip's grid up to the
straps adds to it. In the top the fast corner gives the smaller share,
because the supply rises by more than the drop does. Release 1.4's top
dropped 0.15% at typical at 115.2 MHz.

The decap cells described below hold 0.83 nF between VDD and VSS in each
lane and 3.31 nF in the top at the typical corner, 6.62 nF for the block
(6.30 nF at slow, 6.88 nF at fast, ``make fill-report`` on the
lane-signoff-14 and top-signoff-14 layouts; release 1.4 had 0.81 nF in
each lane and 3.31 nF in the top). Decap does not enter the static figures
above, but the chip's dynamic analysis can count on it.

Spare cells, decap and diodes
-----------------------------

Both levels are laid out so that a later fix can change metal and vias
alone and keep the base layers of this release. Each level holds clusters
of spare cells, fills its free row space with decap, and keeps only the
antenna diodes that it needs. The spare clusters are those of each
level's placement plan (``reports/spares.tsv``), 36 in the lane and 71 in
the top. The figures of this section are those of ``make spare-report``
and ``make fill-report`` on the lane-signoff-14 and top-signoff-14
layouts. No spare cell is in use.

Spare cells
~~~~~~~~~~~

A cluster holds 13 spare cells and the four ``sg13g2_tielo`` cells that
hold their inputs low, each driving at most seven inputs. The cluster
centres follow the registers of the placed design, and each cluster sits as
close to its centre as the rows allow. In the top the ECO stage moved one
tie, ``spare_c43_tie0``, from four rows south of its loads to two rows
north of them after routing.

=================  ==================  ===========  ============  ===========
kind               cell                per cluster  ``sic_lane``  ``sic_top``
=================  ==================  ===========  ============  ===========
inverter           ``sg13g2_inv_2``    2            72            142
buffer             ``sg13g2_buf_2``    1            36            71
NAND               ``sg13g2_nand2_1``  2            72            142
NOR                ``sg13g2_nor2_1``   2            72            142
AND-OR-invert      ``sg13g2_a21oi_1``  1            36            71
OR-AND-invert      ``sg13g2_o21ai_1``  1            36            71
multiplexer        ``sg13g2_mux2_1``   1            36            71
XNOR               ``sg13g2_xnor2_1``  1            36            71
flop with reset    ``sg13g2_dfrbp_1``  2            72            142
tie low            ``sg13g2_tielo``    4            144           284
=================  ==================  ===========  ============  ===========

The release 1.3 ECO, a metal-only change of the 1.2 top, used 51 of these
spares. Since release 1.4 both levels place the full set again, and all
of them are free.

=========================================  ============  ===========
figure                                     ``sic_lane``  ``sic_top``
=========================================  ============  ===========
clusters                                   36            71
logic cells                                19,552        43,437
spares, share of the logic cells           2.39%         2.12%
spares with their ties                     3.13%         2.78%
register to its nearest cluster, largest   125.2 um      128.0 um
register to its nearest cluster, mean      61.5 um       60.5 um
=========================================  ============  ===========

Logic cells are the placed standard cells other than spares, fill, decap
and diodes. The distance from a register to a cluster is taken between cell
centres, to the farthest cell of the cluster, ties apart. The report fails
if any register is more than 150 um from a complete cluster, or if a
cluster of the placement plan (``reports/spares.tsv`` of each level) is
missing or incomplete.

Every spare input is tied low through its cluster's tie cells, and every
output is left open. The spare gates, the ties and the tie nets are
dont_touch, so no repair step resizes or removes them. A fix takes a gate
by moving its inputs from the tie net to the logic and wiring its output
to the load. The spare flops have their clock, data and reset pins tied
low, so they sit in reset, and they are on no clock tree and no scan chain.
They are not dont_touch, because the clock tree builder stops on a register
that it may not touch. A fix that needs a spare flop must therefore also
bring a clock to it, from a leaf of the nearest branch, connect its reset,
and check the new branch for skew and hold like any other register. Spare
cells are named after their cluster and kind in the DEF and netlist
(``spare_c00_dfrbp0`` is the first flop of cluster 0).

Decap
~~~~~

Decap cells go into the free row space before detailed routing, so the
router sees their Metal1 and keeps its spacing to it. Plain fill takes only
the gaps too narrow for a decap cell.

==========================  ============  ============
figure                      ``sic_lane``  ``sic_top``
==========================  ============  ============
``sg13g2_decap_8``          21,299        90,112
``sg13g2_decap_4``          3,964         6,455
plain fill cells            9,885         16,607
decap area (um2)            299,283       1,191,342
share of the filler area    91.9%         96.5%
capacitance, slow (nF)      0.787         3.153
capacitance, typical (nF)   0.827         3.312
capacitance, fast (nF)      0.859         3.443
==========================  ============  ============

The capacitance is the cell count times the capacitance of each cell
between VDD and VSS, which ``scripts/decap_cap.py`` (``make decap-cap``)
measures in ngspice by an AC analysis at 1 MHz of the kit's netlist of the
cell, biased at the corner's supply. At the typical corner a
``sg13g2_decap_8`` gives 35.5 fF and a ``sg13g2_decap_4`` 17.9 fF
(``runs/decap_cap.tsv``).

Diodes
~~~~~~

The lane has one antenna diode (``sg13g2_antennanp``) at each of its 184
input pins (``port_diode_*``), which covers whatever wire a top brings to
the pin. The lane's own antenna repair added no diode (release 1.5's lane
needed 6, where a metal bridge did not cure a net). The top puts no diode
at the lane pins. Its antenna check after detailed routing reads the lane
abstract's values, and its repair adds a bridge or a diode only where a
net breaks a rule. That left 21 diodes in the top (41 in release 1.5, 29
in release 1.4, 14 in release 1.3), none of them on a net to a lane pin.
A metal fix changes wire lengths, so it must pass the same antenna check.
It can cure a failing net with a metal bridge only, because a new diode
changes the base layers.

Scan
----

Scan uses mux-D flops in twelve chains, all at the top's ports. The top's
own chains are 0 to 3, and lane ``l`` holds chains 4+2l and 5+2l. The
lengths are those that the stitching reported for the top-signoff-14 and
lane-signoff-14 layouts. ``make scan-top``, which shifts through all twelve
on the routed netlists, passed with all 18,837 scan flops shifted through,
and the off-chain check found no clocked flop of the top off the chains.
The release 1.3 top had 1,576, 1,577, 1,576 and 1,576 flops in chains 0 to
3 and its nine clip flops on no chain, and the release 1.4 and 1.5 tops had
1,578, 1,579, 1,578 and 1,579. All of them read the same ``ID`` as this
top, so a chain-length flush tells this top, a 1.3 part and a 1.4 or 1.5
part apart. A 1.4 part and a 1.5 part have the same chain lengths and the
same ``ID``, so neither a flush nor a register read tells them apart; the
chip's own part marking must. Each layout needs its own pattern set,
because the chain order follows its placement, and one pattern set serves
both grades.

======================  ====================================  =====
chain                   scan_in and scan_out bit              flops
======================  ====================================  =====
0, 2, 3                 0, 2, 3 (top)                         1,579
1                       1 (top)                               1,580
4, 6, 8, 10             4+2l, lane l's chain 0                1,565
5, 7, 9, 11             5+2l, lane l's chain 1                1,565
======================  ====================================  =====

That is 6,317 flops in the top and 3,130 in each lane. Shift runs at
25 MHz, with ``clk`` and ``apb_clk`` driven from one 40 ns tester clock,
``scan_en`` and ``scan_mode`` high and both resets held high. The top's
shift constraints take both clocks in phase at the pins, and the chains and
the APB crossing hold across the two clocks with 0.700 ns from the core to
the APB clock and 0.401 ns back at the fast corner (the top-signoff-14
layout with the layout flow's extraction). In shift mode ``apb_clk`` must
therefore reach its pin between 0.30 ns before and 0.60 ns after ``clk``,
keeping 0.1 ns in hand. A chip that balances each clock to its own mean
register arrival below delays ``apb_clk`` by about 0.64 ns at the fast
corner, which is outside that window, so the shift clocks must be balanced
to each other at the pins instead. The longest
chain loads in 1,580 cycles, 63 us. ``scan_mode`` opens every clock gate and
passes both resets from their ports. Every chain ends on a core clock flop
with a reset, never on a synchronizer's first stage or an APB clock flop,
so every ``scan_out`` is known after a functional reset and its path stays
in the core clock domain. The constraints cover functional mode and shift
mode only, so capture is not timed.

Idle carriers
-------------

A carrier with nothing to cancel is stopped by writing it no jobs. Once no
job is queued, running or unfinished and no descriptor, LLR word or
register write is in flight, every lane, bank and buffer clock gate closes
by itself (a lane's 16 cycles after its last activity), and the first new
command opens the gates it needs again. ``clk`` keeps running, and only
the scheduler state, the APB and register block, the stream engines'
control and the clock trunks up to the gates stay active. Stopping ``clk``
itself is not covered by the specification and was not simulated.

=======================================  ==========  ========  ==========  ========
typical corner, mW                       115.2 MHz             122.88 MHz
---------------------------------------  --------------------  --------------------
part of the block                        workload    idle      workload    idle
=======================================  ==========  ========  ==========  ========
standard cells, top                      49.4        10.8      52.5        11.5
standard cells, each lane                20.9        0.02      22.3        0.02
standard cells, block                    133.0       10.9      141.5       11.6
residual banks (SRAM)                    18.1        0.02      19.2        0.02
block in all                             151.0       10.9      160.8       11.6
=======================================  ==========  ========  ==========  ========

The figures are in mW, from the sign-off power check on the sustained
workload and on the idle bench run of the top-signoff-14 and
lane-signoff-14 layouts at each grade's clock (``make power-runs``). Idle
standard-cell power is 8.21% of full load at 115.2 MHz (10.9 of
133.0 mW) and 8.21% at 122.88 MHz (11.6 of 141.5 mW, ``make
idle-ratio``), against the limit of 15%. The bank figures are the top's
macro power less the four lanes, which the top's run counts at their own
run's workload power each. Activity comes from a simulation without cell
delays, so glitch power is left out.

Views and corners
-----------------

``build/handoff`` holds the following, and its ``MANIFEST.txt`` lists every
file with its size, checksum, the make target or sign-off run that made it
and the commit.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - folder
     - files
     - made by
   * - ``sic_top``
     - ``sic_top.gds`` with the lanes merged, ``sic_top.def``, ``sic_top.v``
     - ``make gds-top``, signed off in top-signoff-14 and top122-signoff-4
   * - ``sic_top``
     - ``sic_top.lef`` with antenna values and their table
       ``sic_top_antenna.tsv``, ``sic_top_*.lib`` at three corners
     - ``make views-top``, ``scripts/antenna_lef.py``
   * - ``sic_top``
     - ``sic_top_*.spef`` at three corners
     - top-signoff-14
   * - ``sic_top``
     - ``sic_top_func_GRADE_CORNER.sdc`` and ``sic_top_func_GRADE_pretree.sdc``
       for both grades, ``sic_top_shift_CORNER.sdc`` and
       ``sic_top_shift_pretree.sdc``
     - ``make handoff-sdc``
   * - ``sic_lane``
     - ``sic_lane.gds``, ``sic_lane.def``, ``sic_lane.v``
     - ``make gds-lane``, signed off in lane-signoff-14 and lane122-signoff-6
   * - ``sic_lane``
     - ``sic_lane.lef`` with antenna values and their table
       ``sic_lane_antenna.tsv``, ``sic_lane_*.lib`` at three corners
     - ``make views-lane``, ``scripts/antenna_lef.py``
   * - ``sic_lane``
     - ``sic_lane_*.spef`` at three corners
     - lane-signoff-14
   * - ``sic_lane``
     - ``sic_lane_func_GRADE_CORNER.sdc``, ``sic_lane_func_GRADE_pretree.sdc``,
       ``sic_lane_shift_CORNER.sdc``, ``sic_lane_shift_pretree.sdc``,
       ``sic_lane_budgets.rst``, ``sic_lane_shift_budgets.rst``
     - ``make handoff-sdc``, and ``scripts/lane_budgets.py``
   * - ``figures``
     - ``handoff_sdc_check.txt``, the comparison of every hand-off SDC
       with the project's
     - ``make handoff-sdc-check``
   * - ``figures``
     - ``flat_CORNER.figures`` and ``flat_CORNER_budgets.tsv`` at
       122.88 MHz, ``flat_115m2_slow.figures``, and
       ``flat_shift_slow.figures`` and ``flat_shift_fast.figures``
     - ``make flat-timing`` (flat-14), ``make flat-timing-115m2``
       (flat115-4), ``make flat-timing-shift`` (flat-shift-2)
   * - ``figures``
     - ``power_runs.txt``, ``idle_ratio_115m2.txt``,
       ``idle_ratio_122m88.txt``
     - ``make power-runs``, ``make idle-ratio``
   * - (top)
     - ``integration.rst``, ``MANIFEST.txt``
     - this document, ``scripts/handoff_manifest.py``

The views cover three corners of the kit: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' fast view at
-55 C). Each timing view was written in a session of its own corner, from
the functional constraints without their port driving cells and without
the case analysis on the test controls, so the scan arcs stay in. The top's
views read sign-off's parasitics of their corner and the lanes' views of
the same corner. The parasitics are sign-off's extraction, with the
capacitance scaled by 1.12 at slow and 0.88 at fast. Sign-off reports setup
and hold at all three corners, and the targets hold at the slow corner for
setup and at the slow and fast corners for hold.

The timing views and parasitics are the same for both grades; the grade
is in the constraints. The top's sign-off timing (setup +0.830 ns at
115.2 MHz in top-signoff-14, +0.288 ns at 122.88 MHz in top122-signoff-4,
hold +0.102 ns in both) times each lane by its Liberty abstract, so it is
an estimate *(est.)*, and the same holds for any chip timing through the
views. Flat timing times both levels from their netlists and parasitics
and gives setup +0.199 ns (slow) and hold +0.052 ns (fast) at 122.88 MHz
(flat-14), setup +0.741 ns at slow at 115.2 MHz (flat115-4), and in scan
shift hold +0.052 ns at fast (flat-shift-2). No figure
here rests on a typical-only SRAM model, because both SRAM macros have
slow, typical and fast views in the PDK. Power and IR drop are signed off
at the typical corner and at the fast corner (lane-peak-7, top-peak-7,
lane122-peak-4, top122-peak-4), where the supply current peaks, but not at
slow.

Reusing the lane
----------------

The lane partition can be placed in another top from its abstract, its
timing views and its constraint set, without a new layout, as long as the
new top meets the lane's port budgets. The abstract of lane-signoff-14 is
1,281.6 x 646.38 um, closes Metal1 to TopMetal1 over the whole outline and
has all 234 signal pins on its south edge (196 on Metal2, 38 on Metal4;
release 1.4's lane had 181 and 53).
Its supply pins are its TopMetal1 straps, which the new top joins from
TopMetal2 with a macro grid of connections only. The lane may be placed in
R0 or MX, as in ``sic_top``.

The new top must do what ``sic_top`` does around it:

* drive ``clk`` with a gated core clock whose branch is balanced so that the
  top's registers at the lane's ports are clocked at the lane's mean register
  arrival, which lies 0.97, 0.61 and 0.41 ns inside the lane's clock pin at
  slow, typical and fast (lane122-signoff-6; release 1.5's lane: 0.98, 0.62
  and 0.41 ns);
* drive ``rst_n`` from its own synchronized core reset, as the lane has no
  synchronizer;
* meet every lane port's budget in every placed context, late at the slow
  corner and early at the fast one. Hold into the lane is fixed inside the
  lane for each input's own early budget (-0.30 to +0.15 ns, in
  ``constraints/sic_lane_ports.tcl`` and the budget table), which release
  1.5 derived from the skew that ``sic_top``'s tree leaves between its
  launch registers and the lane's registers. A top whose launch registers
  come earlier against the lane must pad those paths itself. Hold out of
  the lane is fixed at the top's registers (minimum output delay 0.0 ns);
* run its antenna check after detailed routing with the lane abstract,
  whose pins carry the antenna values of the lane's nets behind them
  (``sic_lane_antenna.tsv`` lists them), and repair only the nets that the
  check finds. ``sic_top`` does so and places no diode at the lane pins.
  Its repair left 21 diodes in the whole top, none of them on a net to a
  lane pin, and its check saw all 736 lane input pins (184 in each lane) at
  11.5% of their limit or less (``make lane-pin-antennas`` on the
  top-signoff-14 layout). Each lane input also has the lane's own diode at
  the pin;
* route the scan ports to its own chain ends, two chains of 1,565 flops.

The lane's constraint set holds the revised budgets. ``make lane-budgets``
writes two generated tables from the last flat runs, which stand beside the
constraints and in the hand-off: *Lane port budgets*
(``constraints/sic_lane_budgets.rst``), the functional budgets against flat
timing at 122.88 MHz with each line's first and revised value and how far
it moved, and *Lane port budgets in scan shift*
(``constraints/sic_lane_shift_budgets.rst``), against flat timing in shift
(``make flat-timing-shift``). Both give the worst context and margin of
every budget line. The budgets are in ns and are the same at both grades,
apart from the scan lines. The lane's chains start and end at the top's
scan ports, so a scan line gives the top's share of the path beyond the
top's own scan port budget, 1.531 ns in and 2.931 ns out, and each mode
adds that budget. In functional mode it is half the period, which gives
5.6 and 7.0 ns at 8.138 ns and 5.871 and 7.271 ns at 8.68 ns, and in shift
it is 10.0 ns. A new top must take the scan budgets in this form, not as
fixed figures in ns. ``make lane-budgets-115m2`` gives the functional
table at 115.2 MHz, with the late figures of that clock.

Every budget line holds in all four contexts in all three tables. In
flat-14 the least late margin is 0.009 ns, on ``upd_q`` out of
``u_lane0``, and the least early margin 0.174 ns, on ``upd_index`` out of
``u_lane0``. The table at 115.2 MHz (flat115-4) has the same two. In shift
(flat-shift-2) the least late margin is 0.374 ns, on ``scan_in`` into
``u_lane2``, and the least early margin again 0.174 ns on ``upd_index``.

A new top should be checked the same way: flat timing of both levels
(``scripts/flat_timing.tcl`` through ``make flat-timing`` at every corner,
``make flat-timing-115m2`` and ``make flat-timing-shift``), then ``make
lane-budgets`` to renew the tables. Each flat run fails on setup or hold
below zero, insertion delay over 5.1 ns or skew over 0.8 ns at any corner
that it times, and its budget table fails on a budget that any context
misses, which shows in the table as a miss. Such a budget can only be
revised together with a new lane sign-off run against the changed
constraints.
