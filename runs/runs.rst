Runs
====

One row for each run that decided something. Slack is the worst over modes
and corners at the stage named, in ns. Hold is the worst hold slack. Area is
standard-cell area without fill, in um2. A dash means the run did not reach
that figure.

=====================  ========  =========  ======  ======  =====  ========  ===  =======  ==============================
run                    level     stage      WNS     TNS     hold   overflow  DRC  area     record
=====================  ========  =========  ======  ======  =====  ========  ===  =======  ==============================
synth-16               sic_lane  synthesis  --      --      --     --        --   283,518  `DESC_ENTRIES`_
synth-14               sic_lane  synthesis  --      --      --     --        --   266,670  `DESC_ENTRIES`_
lane-place-1           sic_lane  placement  +1.43   0       -0.48  --        --   336,600  `Lane first pass`_
lane-route-1           sic_lane  routed     +1.77   0       +0.10  0         0    356,814  `Lane first pass`_
lane-signoff-1         sic_lane  sign-off   +1.77   0       +0.10  0         0    356,814  `Lane sign-off`_
top-place-1            sic_top   placement  -0.83   -2.9    --     49,043    --   --       `Top floorplan`_
top-place-9            sic_top   placement  -0.31   -1.78   -0.56  2,068     --   689,000  `Top floorplan`_
bench-1                sic_top   RTL bench  --      --      --     --        --   --       `Bench and mutants`_
top-route-1            sic_top   routed     +0.25   0       +0.10  0         0    --       `Top first pass`_
flat-1                 both      flat       +0.19   0       +0.08  --        --   --       `Flat timing and lane budgets`_
lane-signoff-2         sic_lane  sign-off   +0.36   0       +0.09  0         0    354,768  `Rebuild with the revised budgets`_
top-signoff-2          sic_top   sign-off   -0.11   -0.25   +0.10  0         0    --       `Rebuild with the revised budgets`_
flat-2                 both      flat       -0.34   --      +0.07  --        --   --       `Rebuild with the revised budgets`_
top-check-3            sic_top   sign-off   +0.09   0       +0.11  0         --   --       `Idle gates and closure of the top`_
flat-3                 both      flat       +0.08   --      +0.07  --        --   --       `Idle gates and closure of the top`_
top-check-5            sic_top   sign-off   +0.21   0       +0.11  0         --   --       `Idle gates and closure of the top`_
lane-signoff-3         sic_lane  sign-off   +0.40   0       +0.03  0         0    354,990  `Idle gates and closure of the top`_
lane-signoff-4         sic_lane  sign-off   +0.34   0       +0.08  0         0    355,481  `Idle gates and closure of the top`_
top-signoff-3          sic_top   sign-off   +0.34   0       +0.10  0         0    727,284  `Idle gates and closure of the top`_
top-signoff-4          sic_top   sign-off   +0.34   0       +0.10  0         0    727,284  `Idle gates and closure of the top`_
flat-4                 both      flat       +0.27   --      +0.07  --        --   --       `Idle gates and closure of the top`_
lane-signoff-5         sic_lane  sign-off   +0.34   0       +0.08  0         0    355,481  `Closure at RTL freeze`_
top-signoff-5          sic_top   sign-off   +0.21   0       +0.10  0         0    724,958  `Closure at RTL freeze`_
flat-5                 both      flat       +0.09   --      +0.07  --        --   --       `Closure at RTL freeze`_
eco-trial-1            sic_top   slack      +0.34   0       +0.10  --        --   --       `Closure at RTL freeze`_
lane-signoff-6         sic_lane  sign-off   +0.34   0       +0.08  0         0    355,481  `Closure at RTL freeze`_
top-signoff-6          sic_top   sign-off   +0.21   0       +0.10  0         0    724,958  `Closure at RTL freeze`_
flat-6                 both      flat       +0.09   --      +0.07  --        --   --       `Closure at RTL freeze`_
lane-release-1         sic_lane  release    +0.34   0       +0.08  0         0    355,481  `Closure at RTL freeze`_
top-release-1          sic_top   release    +0.21   0       +0.10  0         0    724,958  `Closure at RTL freeze`_
=====================  ========  =========  ======  ======  =====  ========  ===  =======  ==============================

The lane rows come from commit ded4b1b. Lane slack after routing is the
sign-off command's (``--only slack,electrical,clocks,routing,antenna``); the
other rows are the flow's own reports. The top rows used a stand-in lane
view of the planned 1,215 x 608 um outline, so they are estimates.

DESC_ENTRIES
------------

The first synthesis of the lane at 16 descriptor slots gave 15,976 cells
without buffers (1,460 buffers besides), against the plan's 15,000. The
parameter table, which holds a new and a current set per slot, is about
half the lane, at roughly 440 cells a slot. At 14 slots the lane came to
15,093 cells and 266,670 um2, and 13 would have given about 14,650, so 14
is the nearest. A slot now owns 18 words (72 symbols) of each buffer.

Lane first pass
---------------

The lane went from synthesis to a routed GDS in one pass. The outline is
1,281.6 x 646.4 um (core 1,276.8 x 638.8 um), wider and taller than the
plan's 1,215 x 608 um because the scan flops (3,130 of them, about
45,400 um2) and the buffers (about 12,600 um2) were not in the plan's
count. Utilization is 51.9% at the floorplan, 53.4% placed and 55.9%
routed, as the tools count it (cells and macros over the core). A trial at
16 slots had needed 1,313 x 665 um.

Before the clock tree the worst hold slack was -0.48 ns, at the SRAM data
pins and at the lane inputs, which the input budget's -0.55 ns minimum
delay asks for. Hold repair after the tree added 627 delay cells, about
three on each input. The tree has six levels with leaves of eight, 0.89 ns
of insertion at the slow corner and 50 ps of skew. The plan budgeted 1.8 ns
inside the lane; we left the tree short, because every extra nanosecond is
unshared branch that OCV turns into boundary skew, and the top balances to
the lane's real latency instead.

Sign-off figures of the routed lane, from ``signoff run signoff/sic_lane.toml
--only slack,electrical,clocks,routing,antenna``:

===============  =========  ========
mode, corner     setup WNS  hold WNS
===============  =========  ========
func, slow       1.772      0.293
func, fast       4.584      0.104
shift, slow      24.157     0.293
shift, fast      27.407     0.104
===============  =========  ========

::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       10 of 10 items passed

Not run on this pass: drc, lvs, equivalence, power and IR drop in the
sign-off command. The flow's own IR estimate (0.22% on VDD, 0.38% on VSS)
used default activity and is not a sign-off figure.

Top floorplan
-------------

The top was first placed on the plan's floorplan (90 um bands, die about
2,971 x 1,913 um) with a stand-in lane. Its synthesized netlist has about
27,900 cells without buffers against the plan's 13,000, and at 86.5%
utilization a trial global route overflowed on 49,043 tracks. We widened
the bands to about 145 um, put 60 um channels beside the bank block, placed
the lanes flush with the core edges and took the rows out of the channels.
The die became 3,051 x 1,985 um at 81.0% utilization, the overflow fell to
2,068 tracks and placed setup WNS to -0.31 ns without timing repair. These
runs used a stand-in lane view and are estimates; the cell count of the top
is open.

Bench and mutants
-----------------

The bench runs passed on the RTL in 39 s (seed 1) at the time. The sustained
workload gives 3.85 updates per cycle against the goal of 3.5, with
residual reads at one beat in 30 cycles; seeds 2 to 9 gave 3.61 to 3.88.
Line and branch coverage are 99.5% and 98.6%.

The first mutant run caught 23 of 30 mutants over all modules (3 more
proved equivalent) and 13 of 20 in control logic, below the bars of 26 and
14. The survivors showed where the bench was weak: jobs that finish early
(a last flag stuck at a bank) were not seen because no read overtook an
add-back, arbiter collisions were too rare, packets never filled a whole
slot, and the new-buffer state was not read back after each step. These
get better tests.

Lane sign-off
-------------

The first whole sign-off of the lane failed gatesim on every run from the
second random start: the scheduler's protocol assertion
``last_written_has_a_pass`` fired at the first clock edge, before the reset
had acted, because it had no ``disable iff``. The other RTL assertions had
one; we added it to the scheduler's three (commit message names the
report). With that the lane's whole run passes, and its figures are
recorded in ``runs/signoff.csv``. The report's verdict lines are in
``runs/sic_lane_signoff.txt``::

  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS sic_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Static IR drop in the lane is 0.036% (0.43 mV) against its 1% share, on the
sustained workload at the typical corner, fed over the lane's TopMetal1
pins. Power is 21.2 mW, of which 4.9 mW is clock and 14.8 mW sequential.
The layout, RTL and scripts are those of commit 5146118 and earlier.

Top first pass
--------------

The top went from placement to a routed GDS with the lane GDS merged four
times. The twelve clock gates stand in two rows beside the root, on the
die's centre line in the north band. Each bank's SRAM clock pins hang on a
buffer fed from its own gated tree, 0.17 to 0.36 ns ahead of its registers
(the plan asked for 0.5 ns, but a bank's tree below its gate is only about
0.35 ns deep). The read path E3 to E4 keeps 0.94 ns. A buffer in front of
each lane's clock pin brings the lanes' registers to 2.04 to 2.15 ns against
the top's mean of 2.08 ns at the slow corner.

Four sign-off rounds of ``--only slack,electrical,clocks,routing,antenna``
decided the routing script:

=====  ===================================================  ======================================
round  first failing item                                   fix
=====  ===================================================  ======================================
1      slew 3.88 ns at the scan enable of bank flops;       repair with the test controls' case
       setup -0.433 ns, lane queue head to bank request     analysis off, slew and load margins
2      setup -0.105 ns, lane 0 head to bank 3               repair after routing on extracted wires
3      setup -0.018 ns, lane 1 head to bank 7               0.4 ns setup margin in that repair
4      slew 2.516 ns against 2.507 on a 1,400 um net        buffer every wire over 800 um
=====  ===================================================  ======================================

After the fourth round the top meets setup by 0.25 ns (slow) and hold by
0.096 ns (fast), clock slew 74.5 ps at typical, port skew 0.084 ns, with no
router violation, open or short and no antenna violation. The crossbar path
from lane queue head to bank request closes with 0.60 ns and the
read-response tree with 0.40 ns, so the spare latency cycle stays unused.
The top holds 42,492 cells without fill (1,134 hold buffers, 1,360 clock
buffers, 1,884 antenna diodes) at 76.1% utilization.

Flat timing and lane budgets
----------------------------

``scripts/flat_timing.tcl`` links the top's and the lane's final netlists,
reads each level's sign-off parasitics (each lane's with ``-path``) and times
the whole design at one corner. Figures in ``runs/flat/``:

================================  ========  ========
figure                            slow      fast
================================  ========  ========
setup slack                       +0.193    +2.317
hold slack                        +0.258    +0.081
core clock insertion, max         2.453     1.057
core clock skew, both levels      0.179     0.143
================================  ========  ========

Insertion and skew are far inside the 5.1 ns and 0.8 ns limits.

The same run measures, in each of the four placed contexts, how late each
lane input arrives and how much of the period the top needs after each lane
output, from the mean clock arrival at that lane's registers. The first
budgets gave every port 2.0 ns late. The top's side came out later on many
ports, up to 5.18 ns on ``desc_wparams`` in lane 2's context, while the lane
registers every input at its edge and drives every output from a register,
so it has time to give. We revised the budgets once: each late budget is
the worst of the four contexts plus 0.3 ns, never under 2.0 ns. The early
budgets held everywhere at the fast corner (inputs no earlier than
-0.02 ns, against -0.55; outputs needed no later than -0.27 ns, against 0.0)
and did not move.

=============================  ========  ========  =====
ports                          first     revised   moved
=============================  ========  ========  =====
``desc_wparams``               2.0       5.5       +3.5
``desc_wslot``, ``llr_wdata``  2.0       5.3       +3.3
``llr_wword``                  2.0       5.2       +3.2
``upd_valid`` (output)         2.0       5.2       +3.2
``desc_wvalid``, ``cfg_data``  2.0       4.9       +2.9
``llr_wslot``, ``job_buf``     2.0       4.8       +2.8
``llr_wbuf``                   2.0       4.6       +2.6
``cfg_addr``                   2.0       4.4       +2.4
``pass_end`` (output)          2.0       3.6       +1.6
``job_use``                    2.0       3.6       +1.6
``job_slot``                   2.0       3.3       +1.3
``job_sub``                    2.0       3.2       +1.2
``job_window``                 2.0       3.1       +1.1
``pass_empty`` (output)        2.0       3.0       +1.0
``job_valid``, ``cfg_valid``,  2.0       2.8       +0.8
``rst_n``
``llr_wlen``                   2.0       2.7       +0.7
``llr_wvalid``                 2.0       2.5       +0.5
``upd_i`` (output)             2.0       2.3       +0.3
``upd_index``, ``upd_q``       2.0       2.2       +0.2
``upd_last`` (output)          2.0       2.1       +0.1
``commit_*``, ``upd_credit``   2.0       2.0       0
=============================  ========  ========  =====

The revised budgets hold in all four contexts by their construction, and
the routed lane meets them: ``signoff run signoff/sic_lane.toml --only
sdc,constrained,exceptions,slack,electrical`` with the revised constraints
passes on the lane as built (setup +0.36 ns, hold +0.10 ns; the late input budgets now take most of the lane's former 1.77 ns). The lane has not
been rebuilt from the revised constraints yet, so the lane's sign-off run
above used the first set.

Rebuild with the revised budgets
--------------------------------

Both levels were rebuilt from commit b518cfd, which carries the revised lane
budgets and the bench's input timing. The lane's whole sign-off run passes
again (``runs/sic_lane_signoff.txt``), now with setup +0.36 ns (slow) and
hold +0.087 ns (fast): the later input budgets take most of the slack the
lane used to keep. Its clock insertion rose to 1.05 ns with 0.09 ns of skew,
19,936 placed cells, 55.6% utilization, IR drop 0.03% and 20.9 mW on the
workload. Its figures in ``runs/signoff.csv`` are from this run.

The top was rebuilt against the new lane views and its whole sign-off run
(``runs/sic_top_signoff.txt``) passes 27 checks, DRC, LVS, gatesim, power,
IR drop (0.088%) and mutants among them, and fails three:

* slack: setup -0.113 ns at the slow corner on five endpoints of the
  crossbar path from lane 0's queue head to bank 3's request register. The
  first routed top had met it with +0.25 ns. The lane's insertion rose from
  0.89 to 1.05 ns, the top's tree balanced to it, and the route's repair
  margin on these paths no longer covered the gap between the flow's
  extraction and sign-off's.
* electrical: one slew of 0.665 ns against 0.595 ns on a tied-off data
  input of bank 0's read port.
* crossings: a scan chain from an APB register into the core domain that
  the stitching now placed differently. The entry was widened to every APB
  register ahead of a scan output; ``--only crossings`` then passes.

Flat timing of this build (flat-2, ``runs/flat/``) gives setup -0.344 ns on
the same crossbar paths, hold +0.067 ns, insertion 2.67 ns and core skew
0.27 ns across both levels. Four lane ports now exceed their revised budgets
in some context (``llr_wdata`` 5.71 against 5.3 ns, ``cfg_valid`` 3.92
against 2.8, ``llr_wvalid`` 3.14 against 2.5, ``cfg_data`` 4.95 against
4.9), so the revised budgets do not yet hold in every context.

The idle figure comes from the same power check run on the idle bench run
at both levels (``make idle-ratio``). Standard-cell power is 143.1 mW on the
sustained workload (top 59.4 mW, lanes 4 x 20.9 mW) and 28.0 mW idle, where
the lanes' gates are closed and draw almost nothing. That is 19.6%, over the
15% target. The top's idle power is 19.7 mW sequential and 7.9 mW clock: the
lane queues, the stream buffers and the scheduler's registers run on the
ungated clock, and synthesis inferred only four clock gates. Each of these
three misses is open in ``signoff/pending``.

Idle gates and closure of the top
---------------------------------

The idle figure of top-signoff-2 (19.6%) called for the gates that the
specification had kept in reserve. Eighteen ``clock_gate`` wrappers now
stop the data registers of the lane queues, the scheduler's lane queues and
the stream buffers whenever nothing can write them, each with an enable
built from registers (commit f54f0e3). The bench, coverage and mutants
passed on the gated RTL, and the bench then got exact latency checks that
catch three more mutants (commit 3663cfa).

Several faults in the flow came out on the way, each from a report:

* ``make scan-top``, the new scan shift check of the routed top, failed
  chains 0 and 2 on the layout of top-signoff-2: synthesis had inferred four
  clock gates on ``res_req_valid`` whose test enable it tied low, so 23 flops
  got no clock in shift. The top is now synthesized without inferred gates.
* The slew miss of top-signoff-2 sat at the end of a chain of 82 inverters
  and buffers on one tie net, which the timer, seeing a constant, never
  checked. The placement now splits tie nets before any repair.
* The flow read its extracted wires at nominal capacitance at every corner,
  while sign-off reads the slow corner 12% higher and the fast one 12%
  lower. The flow's final slack of top-signoff-2 was +0.20 ns against
  sign-off's -0.113 ns; read the same way, it gave -0.166 ns. The route
  stage, the final reports and the lane's views now read each corner's own
  capacitance.
* The reference flow's wire settings set the via resistance to a tenth of
  the technology LEF's (2 against 20 ohm a cut), and the extraction took
  that value from the database. A net detoured over the banks read 1.2 ns
  of slew in the flow and 2.76 ns at sign-off (top-check-5). Every cut layer
  now keeps the LEF's resistance.
* With the new gates, global routing stretched some clock trunks by 1.3 to
  2.1 ns against the placed estimate, mostly the non-default-rule trunks to
  a lane's clock pin and to the residual buffers' gated branch, and each
  repair round then added up to 2,900 hold buffers. Built without the wider
  rule and with leaf clusters of 100 um at most, the trunks came within 0.6
  ns of their estimates and the hold repair within a few dozen buffers.
* ``make reset-x-routed``, the reset check on the routed netlists, found
  seven scan outputs unknown after reset, because their chains ended on
  flops without reset. The stitching now ends every chain on a flop with one.
* Flat timing of the first closed top (flat-3) met setup and hold, but
  ``upd_valid`` of lane 3 needed 5.30 ns of the top against its 5.2 ns
  budget, now that it also opens a lane queue's clock gate. The route stage
  now holds every lane port to its budget with maximum delays of its own
  session, set from the lane's constraints.

Results
~~~~~~~

The lane and the top were rebuilt from commit 9d9be26, and both whole
sign-off runs pass (lane-signoff-4 and top-signoff-4, verdict lines in
``runs/sic_lane_signoff.txt`` and ``runs/sic_top_signoff.txt``, figures in
``runs/signoff.csv``):

==============================  ===============  ===============
figure                          top-signoff-2    top-signoff-4
==============================  ===============  ===============
setup slack, slow               -0.113 ns        +0.337 ns
hold slack, fast                +0.098 ns        +0.102 ns
slew limits                     1 pin over       met
static IR drop                  0.088%           0.094%
logic cells, placed cells       25,249, 42,662   25,355, 43,471
standard-cell power, workload   59.4 mW          48.5 mW
standard-cell power, idle       28.0 mW          10.8 mW
idle ratio, with four lanes     19.6%            8.2%
mutants, all and control        28/30, 19/20     30/30, 19/20
==============================  ===============  ===============

The top's clock insertion is 2.41 ns with 0.34 ns of skew. The lane's run
gives setup +0.335 ns, hold +0.083 ns, 0.91 ns of insertion with 0.06 ns of
skew, IR drop 0.051% and 20.9 mW on the workload. The lane's run before it
(lane-signoff-3, before the via fix) had passed too, with hold at +0.034 ns.
The top's run before (top-signoff-3) passed every check but two: the
crossing entry for the APB register that the old stitching had put ahead
of a scan output matched nothing any more and came out, and the figures
recorded from top-signoff-2 had to be renewed (``--record``).

Flat timing of this build (flat-4, ``runs/flat/``) gives setup +0.273 ns
(slow) and hold +0.069 ns (fast), 2.80 ns of insertion and 0.36 ns of core
skew across both levels. Every lane port meets its revised budget in all
four contexts (``runs/flat/slow_budgets.tsv``). The least margin is 0.24 ns,
on ``rst_n`` into lane 2, and the output nearest its budget is ``upd_valid``
at 4.46 of 5.2 ns. At the fast corner no input comes earlier than -0.01 ns
(budget -0.55 ns) and no output is needed later than -0.13 ns (budget
0.0 ns). The idle figure is 8.2% (``make idle-ratio`` on the power runs of
these layouts: 10.8 of 132.3 mW). Scan shift through all twelve chains and
the reset check on the routed netlists pass (``make scan-top
reset-x-routed``).

``make signoff`` from a clean clone of commit f8b407d, with an empty home
folder, rebuilt both levels to the same netlists, passed both whole
sign-off runs, flat timing, the idle ratio (8.19%) and every own check and
its bad input, in 38 minutes.

Left as they are, and why:

* One mutant of the control draw survives: bank 4's ``s3_valid`` without
  its reset. It cannot be seen at the ports, because the reset synchronizer
  holds the reset over a clock edge, and that edge clears it.
* The route stage's budget for a lane output counts the lane's registers at
  its clock pin plus the view's insertion delay, which flat timing found
  about 0.2 ns early, so 0.25 ns is added there. Flat timing stays the check.
* The bench's new latency checks are exact equalities on the figures that
  the interface states. A change of pipeline depth has to change both.

Closure at RTL freeze
---------------------

The limits were taken again at RTL freeze. The planned sizes are now
15,000 cells for the lane and 25,000 for the top, which the size check
allows 1.5 times, and both outlines are frozen as goals (lane at most
830,000 um2, top at most 6,950,000 um2). The lane synthesizes to 15,091
logic cells and the top to 25,355, and the die areas are 828,401 and
6,941,902 um2, so the two rows that ``signoff/pending`` held for the old
sizes came out.

ECO stage
~~~~~~~~~

Each level now has an ECO stage between routing and finishing
(``flow/LEVEL/eco.tcl``). It opens the routed database, extracts it, reads
each corner's wires at sign-off's capacitance scale and judges setup, hold,
slew and load against the stage's targets (0.1 ns and 0.05 ns in hand). At
the top it also holds the lane ports to their budgets and checks that no
lane's registers come more than half a buffer before the top's. Where
nothing fails, the routed database is kept as it is. Otherwise up to three
rounds repair on the extracted wires, the router finishes the nets that
each round touched, and the stage fills the rows again. The top's repair on
extracted wires moved here from the routing stage, and the procedures that
both stages share went to ``flow/sic_top/repair.tcl``.

The lane's ECO finds nothing failing (flow extraction: setup +0.183 ns,
hold +0.073 ns, limits met) and keeps the routed lane, so the lane is the
same as before. At the top the stage starts from what detailed routing
leaves and takes three rounds:

=====  ===========  ==========  ======  ===========
round  setup        hold        limits  early lanes
=====  ===========  ==========  ======  ===========
start  -0.602 ns    +0.066 ns   broken  4
1      -0.047 ns    +0.092 ns   met     0
2      +0.081 ns    +0.097 ns   met     0
3      +0.147 ns    +0.097 ns   met     0
=====  ===========  ==========  ======  ===========

To tell the move from the change of allowance below, the top was also
routed with the new stage and the old 0.25 ns allowance (eco-trial-1). Its
routing stage gave the same figures as before to the picosecond, and
sign-off timing of its final database (``--only slack,electrical``) gave
setup +0.339 ns and hold +0.102 ns, against +0.337 ns and +0.102 ns in
top-signoff-4. Moving the repair into its own stage kept the layout's
timing.

Lane output allowance
~~~~~~~~~~~~~~~~~~~~~

The route and ECO stages hold a lane output's budget from the lane's
register clock as the view estimates it (clock pin arrival plus the view's
insertion delay), with an allowance for how much later flat timing finds
the registers. It was 0.25 ns on an early estimate. A script now measures
it on every build (``scripts/lane_clock_views.tcl``, in ``make
flat-timing``). On the flat-4 layouts flat timing found the registers 0.157
to 0.161 ns later than the view's estimate, in all four lanes, and the
allowance is now 0.16 ns. On the rebuilt layouts (flat-5) the offset is
0.158 to 0.164 ns (``runs/flat/lane_clocks.tsv``).

With the tighter allowance the output budgets are held 0.09 ns harder.
The least budget margin in flat timing rose from 0.24 ns (``rst_n`` into
lane 2) to 0.29 ns (``upd_i`` out of lane 2), and skew across both levels
fell from 0.36 to 0.27 ns. The worst setup path of the top moved to a scan
data input in functional mode, ``scan_in[4]`` to the first flop of lane
0's chain through its three hold delay cells: +0.206 ns at sign-off, where
top-signoff-4 had +0.337 ns on a segment stream path, and +0.088 ns in
flat timing (flat-4: +0.273 ns). The path sits above the repair margin of
0.15 ns in the flow's view, so no round touched it. Flat timing reads it
0.12 ns later than sign-off because its port reference is the mean clock
of both levels, which the lanes' registers move later. It is the worst
path left, and it is listed below.

The control survivor
~~~~~~~~~~~~~~~~~~~~

The bench's reset run now also asserts the core reset while bank 4 holds an
update between its read and its write (run ``resets,inflight``): twelve
trials over four lanes, three pipeline stages (E3, E4, E5) and three reset
widths (between two edges, over one edge, over six), with residual reads, a
held descriptor and an open LLR transfer running. After each reset it
checks the handshake outputs low through the reset and the synchronizer, a
descriptor and an LLR header taken exactly five cycles after release when
offered in the first cycle after it, STATUS, DONE, BUSY and READY, and
every unload sample against the reference model once the window is loaded
again. The run fails with a DONE register left out of reset and with a
reset synchronizer that releases after one edge (scratch copies, in the
simulator).

Bank 4's ``s3_valid`` without its reset still passes it, and the mutant
run gives 19 of 20 again. No port can see that mutant. The bank's reset is
the output of the core reset synchronizer, which asserts at once and
releases only on the second rising edge of ``clk`` after ``rst_n`` rises,
so every core reset holds the bank in reset across at least one edge. That
edge reaches E3, because ``s3_valid`` is a term of the bank clock gate's
enable. On it ``s3_valid`` loads ``req_valid``, which its own reset holds
low, while ``s4_valid`` and the E5 flags stay low by theirs, so the
operation goes no further and the flag is low at release, as in the
design. The other E3 registers have no reset in either version. Only with
``scan_mode`` high, where the synchronizer passes the port's reset, could a
pulse between two edges leave the flag set, and functional runs hold
``scan_mode`` low.

Clean rebuild and release
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran twice from clean clones with an empty home folder:
on commit 8ed9d0b, which brought the ECO stage and the new allowance
(lane-signoff-5, top-signoff-5, flat-5, 46 minutes), and on commit
b147532, with everything since (lane-signoff-6, top-signoff-6, flat-6, 45
minutes, with ``SIGNOFF_RECORD=--record``). Both built the same netlists
and gave the same figures. The second renewed ``runs/signoff.csv``
(verdict lines in ``runs/sic_lane_signoff.txt`` and
``runs/sic_top_signoff.txt``). Its hand-off stopped once, as it should:
the committed lane budget table was still that of flat-4. The table was
renewed from flat-6 (``make lane-budgets``) and ``make handoff`` then
passed.

==============================  ===============  ===============
figure                          top-signoff-4    top-signoff-6
==============================  ===============  ===============
setup slack, slow               +0.337 ns        +0.206 ns
hold slack, fast                +0.102 ns        +0.100 ns
clock insertion, skew (top)     2.41, 0.34 ns    2.37, 0.26 ns
static IR drop                  0.094%           0.117%
placed cells                    43,471           43,426
standard-cell power, workload   48.5 mW          48.5 mW
idle ratio, with four lanes     8.2%             8.2%
mutants, all and control        30/30, 19/20     30/30, 19/20
flat setup, slow                +0.273 ns        +0.088 ns
flat hold, fast                 +0.069 ns        +0.069 ns
flat insertion, skew            2.80, 0.36 ns    2.69, 0.27 ns
least lane budget margin        0.24 ns          0.29 ns
==============================  ===============  ===============

The lane is unchanged (setup +0.335 ns, hold +0.083 ns, IR drop 0.051%,
20.9 mW). Every own check and its bad input passed: reset and latency on
the RTL, lane and top scan shift, the reset check on the routed netlists,
the idle ratio (8.18%) and the new lane budget table with its late input.

Sign-off with the release bars (``make release``) then ran at both levels on
the same build, where nothing may be open: SIGNOFF PASS for the lane (29
checks, lane-release-1) and the top (30 checks, top-release-1), verdict
lines in ``runs/sic_lane_release.txt`` and ``runs/sic_top_release.txt``.
Their lock check had no locked folder beside the clone to compare;
``signoff lock`` passes in the working tree. The CI run (``.ci/run``) from a
clean clone of commit 6f3c0a5 with an empty home folder passed in 9m49s.

After the release, the two ECO scripts were merged into one procedure
(``flow/lib/eco.tcl``). Rerun on the routed databases of the release build,
the ECO and finish stages gave byte-identical netlists, DEF and top
parasitics at both levels.

Left as they are, and why:

* The worst setup path of the top is the scan data input in functional
  mode described above (+0.206 ns at sign-off, +0.088 ns flat).
* The control survivor above, which no port can see.
* The in-flight reset trials take their moment from port timing and the
  interface's latencies, and cannot tell by themselves that they hit the
  stage they aim at.
