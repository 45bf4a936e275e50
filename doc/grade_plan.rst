Watzmann-SIC release 1.5 grade plan
====================================

Release 1.5 adds a faster speed grade. Its core clock runs at 122.88 MHz
(8.138 ns), sixteen times the 7.68 MS/s residual rate, so the block updates
6.7% faster with the same cycle behaviour at every port. One layout of each
level serves both grades, and parts are binned: the layouts are laid out at
8.138 ns and signed off twice, under the specification's limits at
115.2 MHz and under the grade's limits at 122.88 MHz.

Nothing else moves. The clock uncertainty and 5% OCV, the port budgets in
ns, the APB clock of 50 MHz, scan shift at 25 MHz, IR drop, skew,
insertion and idle limits, both outlines, the cells and layers, the
sustained rate of at least 3.5 updates a cycle and the top's chip interface
(outline, pins and TopMetal2 straps) stay as in release 1.4. The testbench
does not change, and it checks latencies and orders exactly, so every port
keeps its cycle behaviour.

Constraints of two grades
-------------------------

The period is set in one place, the grade table ``constraints/grades.tcl``.
Each functional SDC sources it and takes the period of the grade that the
variable ``SIC_GRADE`` names. There is no default, so a run that names no
grade stops instead of timing at the wrong one. Sign-off's configurations
set the variable per mode (``signoff/sic_lane.toml`` and
``signoff/sic_top.toml`` at 115.2 MHz, ``signoff/sic_lane_122m88.toml`` and
``signoff/sic_top_122m88.toml`` at 122.88 MHz), and both include the same
implementation part (``signoff/sic_*.common.toml``) beside their grade's
locked limits. The layout flow and the project's own timing scripts take it
from make, which implements at 122.88 MHz. Shift mode runs at 40 ns in both
grades and does not read the table.

Everything in the top's SDC that follows the period is derived from it: the
bound of one core period on the APB crossings and on the reset ports, and
the scan data ports' half period in functional mode (4.34 ns at 115.2 MHz,
4.069 ns at 122.88 MHz).

Sign-off's bench runs at the first clock of the design description, so the
grade has descriptions of its own (``designs/sic_top_122m88.json`` and
``designs/sic_lane_122m88.json``), written from ``design.json`` and
``designs/sic_lane.json`` by ``scripts/grade_designs.py`` with the grade
table's period. CI runs the lock, design and bench checks of both grades.

Margin at 8.138 ns
------------------

Release 1.4's layouts were timed at 8.138 ns before anything changed: the
lane and the top by sign-off's timing check with the grade's configurations
(runs base122-lane and base122-top), and both levels flat at the slow
corner with sign-off's parasitics (base122-flat). The port delays are in
ns, so a port path loses the whole 0.542 ns of period, as does every
register-to-register path.

==========================  ========  ==========================================================
path class                  slack ns  worst path at 8.138 ns, slow corner
==========================  ========  ==========================================================
lane input ports (lane)     -0.191    ``desc_wparams[0]`` to ``desc_params_r[0]``, three
                                      ``dlygate4sd3_1`` (1.96 ns)
lane reset (lane)           -0.159    recovery from ``rst_n`` through three delay cells (1.81 ns)
lane input ports (flat)     +0.145    ``scan_in[8]`` to lane 2's first scan flop
segment stream (top)        +0.111    ``seg_out_ready`` to the output stage's data registers
segment stream (flat)       +0.009    the same path, with the lanes in the mean clock arrival
residual read (flat)        +0.187    ``res_req_valid`` to the residual reader's pin buffer
read-add-write loop (flat)  +0.337    into the banks' sum registers
SRAM read data (flat)       +0.386    bank read data to the bank's pipeline registers
crossbar (flat)             +0.470    lane queue to bank request
scan feeds (top)            about     ``scan_in`` ports at half the period, from 4.34 ns to
                            +0.17     4.069 ns
==========================  ========  ==========================================================

Hold is met everywhere (top +0.104 ns, flat +0.081 ns at fast).

The lane misses, and only on its input ports. The top may take 5.5 ns of
the period on ``desc_wparams`` and the lane then spends about 2 ns at slow
in three delay cells, which its hold repair puts in for the early input
bound of -0.55 ns. That bound assumed a top register clocked 0.65 ns ahead
of the lane's registers. Flat timing finds the earliest change of every
lane input at -0.06 ns or later, and ``desc_wparams`` at +0.02 ns. So the
cause of the lane's miss is a hold bound 0.57 ns looser than the two levels
need, not its logic: every register-to-register path of the lane has over
0.5 ns left at 8.138 ns.

Fixes and their level
---------------------

Lane budgets, both levels. The budgets are revised once for the grade from
flat timing of the 1.4 layouts at 8.138 ns, late and early, and one set
serves both clocks because port delays are in ns. Each late budget is the
worst of the four placed contexts at the slow corner plus 0.3 ns, rounded
up to 0.1 ns and never under the first set's 2.0 ns. Each input's early
budget is its earliest change in any context at the fast corner less
0.3 ns, rounded down to 0.05 ns. Outputs keep 0.0 ns early. Flat timing
counts each lane's mean clock midway between early and late arrival, as
the constraint helper does, and takes a pin's worse edge. The budget lines
move into one file, ``constraints/sic_lane_ports.tcl``, which the
functional and the shift constraints both read. The shift constraints used
to give every functional input -0.55 ns early, and the hold repair padded
to that in shift mode, although the tree and the boundary registers are the
same in both modes. The scan ports get budget lines of their own, because
each lane chain starts and ends at the top's scan ports with their half
period. The top's route repair already holds every lane input to its late
budget, so the lower late budgets bind the top, and the flat run after
layout shows whether they hold in all four contexts at both clocks.

Lane outline. The lane keeps its released core of 2,660 sites by 169 rows.
The synthesized area at 8.138 ns is smaller, and a core sized from it came
out one site narrower, which moved lanes 0 and 2 and the TopVia2 arrays
under the top's frozen straps (*Watzmann-SIC plan faults*, row G1).

Top clock tree. The root buffer stands at the mouth of the gap between
lanes 0 and 1, 665 um below the ``clk`` pin, because the gap holds no rows,
and the port's driver drives 98 fF of wire down to it. A ``buf_16`` at the
pin was planned and dropped after one trial (*Watzmann-SIC plan faults*, row G5). The lane
and bank clock gates stay at the root, the banks' macros are clocked early
from their own gated trees, and the lanes are balanced to the top's mean
with buffers at their clock pins, as in 1.4. Under 5% OCV each ns of
unshared clock path costs up to 0.1 ns, so the run record gives the root
cell, the levels and the insertion at each corner before and after.

Top repair. Release 1.4's top holds 18,473 buffers and inverters against
14,687 logic cells, 2,665 more than 1.3, from a repair setting that let the
setup repair spend 20% of area for 1% of the period. That setting is
dropped. Each class of path that then misses is fixed at its cause: port
registers placed at their pins, the drive of weak endpoints, and the SRAM
read-data and scan-feed buffers of release 1.4. ``scripts/buffer_reasons.py``
reports the buffers, inverters and delay cells of both levels by the
reason that put them in (``make buffer-report``), and the run record
compares them with 1.4.

No RTL change is planned. Should a path need one, it must come with its
path report, keep every port's cycle behaviour (locked bench, ``make
latency``, equivalence) and be reviewed.

Lane budgets at the new period
------------------------------

In ns from the lane's mean register clock arrival. The table with the flat
figures and margins of each context is ``constraints/sic_lane_budgets.rst``,
written by ``scripts/lane_budgets.py`` after each flat run. In shift mode
every line keeps its early budget and takes 10 ns late, and the scan ports
11 ns.

=====================================  ==========  ==========  =========  =========
ports                                  late 1.4    late 1.5    early 1.4  early 1.5
=====================================  ==========  ==========  =========  =========
``desc_wvalid``                        4.9         3.3         -0.55      -0.10
``desc_wslot[*]``                      5.3         4.1         -0.55      -0.10
``desc_wparams[*]``                    5.5         5.1         -0.55      -0.25
``llr_wvalid``, ``llr_wlen``           2.5, 2.7    2.0         -0.55      -0.30
``llr_wslot[*]``                       4.8         4.3         -0.55      -0.10
``llr_wbuf``                           4.6         3.6         -0.55      -0.05
``llr_wword[*]``                       5.2         3.4         -0.55      -0.10
``llr_wdata[*]``                       5.3         4.7         -0.55      -0.10
``job_valid``                          2.8         2.0         -0.55      -0.30
``job_slot[*]``, ``job_buf``           3.3, 4.8    2.0         -0.55      -0.25
``job_sub``                            3.2         2.3         -0.55      -0.30
``job_use``                            3.6         2.4         -0.55      -0.25
``job_window[*]``                      3.1         2.2         -0.55      -0.30
``commit_valid``, ``commit_slot[*]``   2.0         2.0         -0.55      -0.30
``cfg_valid``                          2.8         2.1         -0.55      -0.25
``cfg_addr[*]``                        4.4         3.2         -0.55      -0.20
``cfg_data[*]``                        4.9         4.5         -0.55      -0.20
``upd_credit``                         2.0         2.0         -0.55      -0.25
``rst_n``                              2.8         2.6         -0.55      0.15
``scan_in[*]``                         2.0         5.6         -0.55      -0.30
``pass_end``, ``pass_empty``           3.6, 3.0    2.5, 2.4    0.0        0.0
``upd_valid``                          5.2         4.5         0.0        0.0
``upd_index[*]``, ``upd_q[*]``         2.2         2.4         0.0        0.0
``upd_i[*]``                           2.3         2.5         0.0        0.0
``upd_last``                           2.1         2.1         0.0        0.0
``scan_out[*]``                        2.0         7.0         0.0        0.0
=====================================  ==========  ==========  =========  =========

The four contexts are the lanes as the top places them, and the budgets
must hold in each at both clocks. Since every figure is in ns from the
lane's mean register clock, only the lane's own register-to-register paths
and the top's see the shorter period. (Note added after the release run: this
does not hold for the scan ports, whose chain ends at the top take half
the period; *Watzmann-SIC plan faults*, G9.)

What chip integration sees
--------------------------

The top keeps its outline, pins and straps, and sign-off's frozen check
compares the new layout against the released interface in both grades'
configurations. The top's clock tree is built again, so its mean register
clock arrival moves and the chip balances its clock to the new table in the
integration notes, which give it per corner. In shift mode both clocks must
reach the pins close together (*Watzmann-SIC plan faults*, row G3).
The same layout and table serve both grades. Dynamic power grows with the
clock, so the block draws about 6.7% more at 122.88 MHz on the same
workload. The integration notes give power and IR drop at the typical and
the fast corner at both clocks, the hand-off carries the constraints of
both grades, and the update latency of six cycles is 48.8 ns at 122.88 MHz
against 52.1 ns at 115.2 MHz.

Review
------

The plan goes to one reviewer before the layouts are signed off, who looks
for faults between the parts: the lane budgets in the four contexts at both
periods, hold between gated and ungated branches at the fast corner, the APB
crossing at the new clock ratio, shift mode at 40 ns on the new trees, and
the frozen chip interface. The findings, their failing cases and fixes are
in *Watzmann-SIC plan faults*, section "Release 1.5 grade plan".
