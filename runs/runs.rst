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
lane-signoff-7         sic_lane  sign-off   +0.34   0       +0.08  0         0    355,481  `Release 1.1`_
top-signoff-7          sic_top   sign-off   +0.21   0       +0.10  0         0    724,958  `Release 1.1`_
flat-7                 both      flat       +0.09   --      +0.07  --        --   --       `Release 1.1`_
lane-release-2         sic_lane  release    +0.34   0       +0.08  0         0    355,481  `Release 1.1`_
top-release-2          sic_top   release    +0.21   0       +0.10  0         0    724,958  `Release 1.1`_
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

Release 1.1
-----------

Release 1.1 keeps the layouts of 1.0 and changes what chip integration
reads: the abstracts' antenna values, constraints that load without the
sign-off command's helper, the lane's bench, flat timing at the typical
corner and the worst paths in this record.

Antenna values of the abstracts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract writer of the router puts antenna values on every pin, but it
counts only the metal of the pin's own layer. The lane's ``desc_wvalid``
got 0.441 um2 of Metal4, while its routed net inside the lane also runs
on Metal1, Metal2 and Metal3 (4.67 um2 in all). Gate and diffusion areas
were right, and output pins had no gate area. A chip check that reads
such an abstract sees too little metal behind each pin.

``scripts/antenna_lef.py`` now replaces those values. For every signal pin
it sums from the level's routed DEF and the LEFs of its masters the gate
area that the pin's net reaches, the diffusion of its drivers and diodes,
and the metal and cut area of the net per layer (segments at their width
with half-width ends, patches, via pads and the pin's own shapes). It
keeps the router's ``ANTENNAMAX*CAR`` lines, which come from the router's
check of the same routed block. It fails when a pin gets no value: no net,
a master or pin without antenna data, an input that reaches no gate, a net
without wires. ``make test-antenna-lef`` shows it fail on a cell LEF
without ``sg13g2_buf_1``'s gate area (179 of 234 pins without a value) and
on a DEF without the net of ``desc_wvalid``. The top's ``desc_data[0]``,
which carries no field and is not connected inside, is named to the
script as unloaded and gets zero areas.

===========================  ================  ================
figure                       ``sic_lane.lef``  ``sic_top.lef``
===========================  ================  ================
signal pins                  234 (184 in)      425 (244 in)
routed metal, all pins       719 um2           23,060 um2
the writer's value           425 um2           13,369 um2
median pin, new and old      2.92, 1.78 um2    5.49, 2.63 um2
gate and diffusion areas     same as before    same as before
===========================  ================  ================

The top's flow reads the lane abstract, so the top was built again with the
new one. Its routing stage inserted the same diodes and found the same
antenna figures, and its final DEF and netlist are byte for byte those of
release 1.0, so no line of the DEF changed. The top's 1,846 diodes at the
lane edges stay in this release. Sign-off's antenna check passes in
top-signoff-7. The router's own check on the routed top now counts each
lane input as a gate of the lane's area: ``make lane-pin-antennas`` lists
all 736 lane inputs of the four lanes (``runs/lane_pin_antennas.txt``),
none over its limit and the highest at 6.8% of it
(``u_lane2/llr_wdata[9]``, a cumulative ratio of 6,470 on TopMetal1
against a limit of 94,752 that the diodes' diffusion raises). Without the
diodes the limit there would be the plain ratio of 200, so the diodes stay
needed and are not a leftover.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's SDCs find their port reference with the sign-off command's
helper, which picks the register nearest the mean clock arrival after the
tree. ``scripts/handoff_sdc.tcl`` writes, from each level's signed-off
layout and sign-off's parasitics, one SDC per mode and corner with that
reference written out as ``-reference_pin``, and one per mode against the
ideal clock whose header gives the mean arrival at each corner. With the
cell library that sign-off reads, the script picks the same pin as
sign-off at all nine pairs of clock and corner. With the kit's own copy,
whose pin capacitances differ a little, it picked another pin at five of
them, and the top's port slacks against those pins differed from sign-off's
by up to 4.5 ps, so the script reads sign-off's copy. It runs in the open timer that sign-off uses, because the router's
build takes a simpler branch of the helper that counts the SRAMs' clock
pins as registers (tools/README.rst).

``make handoff-sdc-check`` times every file in a session without the helper
on the hand-off netlist and parasitics, and the same session with the
project's SDC, and compares the worst setup and hold slack of each port
group (32 in the lane, 35 in the top). All 24 cases, both levels, both
modes, each corner file after the tree and each ideal clock file at every
corner, agree to 0.0 ps on the release build
(``runs/handoff_sdc_check.txt``). ``make test-handoff-sdc-check`` raises
``desc_wvalid``'s late budget by 0.1 ns and sees the comparison fail 100
ps apart, and also fails it on a missing group, an unparsed slack, an
unfinished or missing session, a hand-off session that loaded the helper
and a report without constrained paths.

======================  ========  ========  ========
mean register arrival   slow      typ       fast
======================  ========  ========  ========
lane ``core_clk``       0.915     0.578     0.389
top ``core_clk``        2.368     1.472     0.964
top ``apb_clk``         1.027     0.620     0.386
======================  ========  ========  ========

``write_sdc`` leaves out the project SDCs' comments and merges the four
derate lines into two, so the reasons for the exceptions stay in the
project's files, which the headers name. The check compares the worst
slack of each group, so a wrong delay on one bit that is not the group's
worst would pass it.

The lane's surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's draw holds four mutants that earlier runs reported as
survivors: 13 (``count[13]`` stuck at 0 in the pass control's empty test),
25 (``send`` stuck at 1 for ``upd_index``), 28 (the ``LOAD`` match stuck at
1 for ``freq``) and 91 (``rotated_valid`` without its reset). In
lane-signoff-7 the mutants check lists 13 and 91 as equivalent and 25 and
28 as survived (``mutants.csv`` of the run). The runs that reported 13 and
91 as survivors had not finished their proofs of equivalence in the time
allowed. Three bench runs were added, each after an
existing test, since sign-off takes twelve runs: ``bounds`` (packets at,
one sample off and far from the window's edges, with empty, one-word and
full buffers), ``params`` (parameter sets and descriptors around a
running pass and its add-back) and ``credits`` (core resets across four
lanes' passes, then lane 0 alone against the interface latencies). The
lane's draw now also runs the in-flight reset trials. Each new run fails
on a scratch copy with its fault: the window clamp removed (``bounds``),
the descriptor hold without its busy term (``params``, the only run that
sees it), and the credit counter set at power-on instead of by reset
(``credits``, which the other runs all passed).

All four mutants still pass every bench run, seeds 1 to 3, judged one by
one, and the lane's draw gives 28 of 30 and 20 of 20 (lane-signoff-7). No
port can see them:

* 13: the pass takes its first and end window index from one offset in
  the same state. The first is the packet's lead clamped at the window,
  and the end is the lead plus 2,048 samples a word with the same clamp,
  or 0 for a packet that ends before the window. The end is never below
  the first, so their difference never sets bit 13. An enumeration of
  every 20-bit offset with every length of 0 to 31 words, run outside the
  bench and not committed, found no case that sets it.
* 25: only ``upd_index`` changes, and only while ``upd_valid`` is low. Its
  one reader, the top's lane queue, loads an entry only with ``upd_valid``,
  and the interface gives the index no meaning without it.
* 28: ``freq`` then reloads from the parameter read port in every state.
  During a pass that port reads the slot and set latched at the job's
  start, and the top holds that set unchanged while a job of the slot is
  queued, running or unfinished, so the register holds its ``LOAD`` value
  in every cycle it is read.
* 91: in reset the credits sit at six and ``r3_valid`` is low, so the
  rotator steps and the first edge inside the reset clears the flag. Every
  core reset gives the lane that edge, because the synchronizer releases
  on the second rising edge and the lane's clock gate is open in reset.

The bench's credit waits are rare: lane 0 waits for a credit in 34 cycles
of ``collide`` and one of ``backpressure``, so the state behind 25 is
barely reached. The top's draw stays at 30 of 30 and 19 of 20 with bank 4's
``s3_valid``.

Worst paths
~~~~~~~~~~~

``runs/worst_paths.txt`` holds, from the release build, the worst setup
path at the slow corner and the worst hold path at the fast corner of
each level and mode as sign-off reported them, and the worst paths of
flat timing at each corner (flat-7), written by ``make path-excerpts``.

===========================================  =============================================  ========
excerpt                                      start and end                                  slack ns
===========================================  =============================================  ========
lane func, setup at slow                     ``rst_n`` to ``u_chips.code[167]`` (recovery)  +0.335
lane func, hold at fast                      ``u_mapper.write_data[2]`` to its SRAM         +0.083
lane shift, setup at slow                    ``scan_en`` to ``u_control.high_word[20]``     +21.655
lane shift, hold at fast                     ``u_mapper.write_data[2]`` to its SRAM         +0.083
top func, setup at slow                      ``scan_in[4]`` to lane 0's chain               +0.206
top func, setup at slow, not from scan data  lane 2's queue head to bank 3's request row    +0.364
top func, hold at fast                       ``u_dp.u_bank1.sum[20]`` to its SRAM           +0.100
top shift, setup at slow                     ``scan_in[4]`` to lane 0's chain               +25.866
top shift, hold at fast                      ``u_dp.u_bank1.sum[20]`` to its SRAM           +0.100
flat, setup at slow                          ``scan_in[4]`` to ``u_lane0/cfg_data_r[7]``    +0.088
flat, setup at slow, not from scan data      lane 2's queue head to bank 3's request row    +0.284
flat, setup at typical                       ``scan_in[4]`` to ``u_lane0/cfg_data_r[7]``    +1.635
flat, setup at fast                          ``seg_out_ready`` to the unload register       +2.469
flat, hold at slow                           lane 1's ``write_data[19]`` to its SRAM        +0.226
flat, hold at typical                        lane 2's ``write_data[19]`` to its SRAM        +0.129
flat, hold at fast                           lane 0's ``write_data[2]`` to its SRAM         +0.069
===========================================  =============================================  ========

The top's worst functional path is +0.364 ns, from lane 2's queue head
(``u_dp.g_lane[2].u_queue.head[43]``) to bank 3's request row register,
beside the scan data path at +0.206 ns. Distance limits it. The queue
register sits by lane 2 in the south-west (459, 771 um) and bank 3's
request register at (2,569, 1,376 um), 2.7 mm apart in x and y. Of its
7.07 ns of data delay, 3.2 ns are in the four ``sg13g2_inv_1`` stages at its
start, two of which drive about 140 fF each with 0.87 ns of slew, and the
rest in a chain of buffers across the bank rows and the long net north into
bank 3's band. Flat timing reads it at +0.284 ns. It lies above the flow's
repair margin, so no round resized those inverters, and a stronger driver
there is the first step if this path ever needs margin.

Flat timing at the typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` now runs the typical corner too, from sign-off's
typical parasitics of both levels: setup +1.635 ns and hold +0.129 ns,
insertion 1.51 to 1.66 ns and skew 0.15 ns over the 18,730 core clock
registers (flat-7). The integration notes take their typical row of
the insertion table from it.

Clean run and comparison with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff``, ``make handoff`` and ``make release`` ran once, in that
order, from a clean clone of commit 86c4d8f with an empty home folder (30,
11 and 14 minutes). ``make signoff`` gave SIGNOFF PASS for the lane
(lane-signoff-7) and the top (top-signoff-7) with every figure of release
1.0 to its last digit, so ``--record`` left ``runs/signoff.csv`` unchanged.
Flat timing ran at all three corners (flat-7), the idle ratio is 8.18%, and
every own check passed with its bad input, the antenna generator's two
among them. ``make handoff`` passed with the SDC check at 24 of 24 and its
bad input (``runs/handoff_sdc_check.txt``). ``make release`` gave SIGNOFF
PASS for the lane (29 checks, lane-release-2) and the top (30
checks, top-release-2), verdict lines in ``runs/sic_lane_release.txt`` and
``runs/sic_top_release.txt``. Their lock check had no locked folder beside
the clone to compare, and ``signoff lock`` passes in the working tree.
The integration notes in that hand-off are those of 86c4d8f. The commits
after it give them the typical row of the insertion table and the run
names of this release, and ``make handoff`` delivers the notes as they
stand.

An earlier clean run, of commit 1ef3213, was stopped after the lane's
sign-off. A trial hand-off of the rebuilt layouts had shown that ``make
handoff`` would stop on the note of one delivered file, whose apostrophe
ended the shell's quoting, and 86c4d8f fixes that line.

The final layouts were then compared with those of the release 1.0 build
(``make compare-layouts REFERENCE_BUILD=...``, written after the clean run).
The DEF files and netlists are byte for byte the same. The GDS checksums
differ, because the stream records the time of writing in the library and
in every cell, and nothing else differs: with those stamps set aside the
streams are the same, and so are all shapes in every cell and layer. On a
copy of the lane GDS with one shape removed the comparison fails on both
counts (``make test-compare-layouts``).

==================  ===============================  ===============================  =============
file                release 1.0 (sha256)             release 1.1 (sha256)             how it compares
==================  ===============================  ===============================  =============
``sic_lane.def``    98d7293fc727b676...              98d7293fc727b676...              same bytes
``sic_top.def``     91426cf144160ff0...              91426cf144160ff0...              same bytes
``sic_lane.gds``    b42686136dd02696...              9c6433e11ec5f1dd...              204 stamps
``sic_top.gds``     b343ea3e7f244531...              8b6558f6382e2b2c...              356 stamps
==================  ===============================  ===============================  =============

The abstracts differ from 1.0 by their antenna lines and header only, and
the hand-off SDCs are new files.

After the run, the writer and the check of the hand-off SDCs were given one
procedure for reading views (``scripts/handoff_views.tcl``), and the flat
timing loop and the path excerpts take the corner names from the
Makefile's one list. Rerun on the release build's inputs, the 16 SDCs came
out the same apart from the build folder named in their first line, the
24-case comparison and its bad input gave the same results, and flat timing
and the path excerpts wrote the same files.

Left as they are, and why:

* The top's worst setup path is still the scan data input in functional
  mode (+0.206 ns at sign-off, +0.088 ns flat), and its worst functional
  path the crossbar path above (+0.364 ns, +0.284 ns flat).
* Mutants 25 and 28 of the lane and bank 4's ``s3_valid`` of the top
  survive and cannot be seen at the ports. Mutants 13 and 91 are reported
  as survivors only when the equivalence proof runs out of time.
* The antenna values put a pin's gates and metal at the pin's layer, with
  no connectivity per layer, and the top keeps its diodes at the lane
  edges.
* The hand-off SDCs carry no comments, and their check compares the worst
  slack of each port group rather than each bit.
