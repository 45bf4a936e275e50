Watzmann-SIC specification
==========================

Watzmann-SIC cancels the interference of packets that have not yet converged
in the E-SSA decoder. It holds a residual window of 4,096 complex samples,
subtracts a weighted soft replica of each such packet from it, and adds a
packet's previous replica back before the packet is decoded again. It is
built on IHP SG13G2 at 115.2 MHz as a shared top, ``sic_top``, around four
placements of one hardened lane partition, ``sic_lane`` (``u_lane0`` to
``u_lane3``). The gateway chip carries two of them, one per 5 MHz return
carrier.

A lane turns a packet's LLRs into soft symbols, spreads them at 256 chips
per symbol, shapes them at two samples per chip, scales and rotates them, and
issues one complex replica sample per cycle. The top keeps the window in
eight two-port banks, steers the lanes' samples to the banks through a 4x8
crossbar and applies each sample with a one-cycle read-add-write loop. Its
scheduler decides which pass each lane runs next. Ports, registers, formats,
slot states, replica arithmetic and ordering are specified in *Watzmann-SIC
interface*. This document describes the implementation behind them and
derives its sizes and margins.

Figures marked *(est.)* are estimates. The others are measured, and the
runs named beside them are recorded in *Runs*. Timing figures are for the
kit's slow corner unless another corner is named.

Data flow and pipeline
----------------------

Lane datapath
~~~~~~~~~~~~~

A pass sweeps the window samples that its packet covers, one per cycle, as
given in *Watzmann-SIC interface*, section "Replica samples". Each step
below takes one or more pipeline stages, and no stage holds more than one
multiplier in series. The depth is free, because only the lane's output
register counts toward the latency limit.

=====  ==================================================================
step   work
=====  ==================================================================
S1     sample counter (window index, packet sample, chip, code bit)
S2     symbol window, prefetched from the symbol store
S3     chips ``d(c-1)`` to ``d(c+2)`` from symbols and code bits
S4     shaping filter, coefficients 64, 41 and 9 as shifts and adds
S5     amplitude multiply, giving ``q``
S6     rotation, ``q`` times cosine and sine in two parallel multipliers
S7     scale, clamp to plus or minus 32,767, negate for a subtract
E0     lane output register (``upd_*``)
=====  ==================================================================

The carrier phase accumulator runs beside S1 to S5. One multiply at pass
start sets it to the first covered sample, and then it adds ``freq`` once
per sample. A symbol word lasts 2,048 samples, so the prefetch easily hides
the cycle that a pass read waits behind a symbol write.

From lane to bank
~~~~~~~~~~~~~~~~~

====  ==========================  =======================  ===============================
edge  register or event           placed                   path ending at this edge
====  ==========================  =======================  ===============================
E0    lane output register        lane, port edge          clamp and negate
E1    lane queue, 6 entries       band, at the lane pins   lane pin to queue
E2    bank request register       band, at the bank pins   arbitration, select, transport
E3    macro samples the read row  bank, port A             register to macro pins
E4    read data register          band, at the bank pins   macro read, 6.56 ns
E5    sum register                band, at the bank pins   forward select, saturating add
E6    macro writes the sum        bank, port B             register to macro pins
====  ==========================  =======================  ===============================

That is six cycles from E0 to the bank write, against the limit of seven,
and the latency check counts six on 2,048 updates of the RTL. The spare
cycle is kept for one transport register on every E1 to E2 path, if routed
timing needs it. Of the 8.68 ns of such a path, uncertainty takes 0.26 ns,
clock to output 0.45 ns, setup 0.2 ns and OCV 0.4 ns, which leaves about
7.4 ns for arbitration, the 5:1 select and the buffered wire *(est.)*. As
placed, the longest, about 2,300 um from lane 0's queue to bank 7, keeps
1.30 ns of slack and the worst keeps 1.17 ns.

Credit loop
~~~~~~~~~~~

The lane issues only against credits, so no ready crosses the partition
boundary combinationally. For an update issued at edge t:

====  ===============================================================
edge  event
====  ===============================================================
t     update loaded into E0, credit count decremented
t+1   update written into the lane queue (E1)
t+2   update granted into E2, credit pulse registered in the top
t+3   credit pulse registered at the lane's ``upd_credit`` input
t+4   next update loaded into E0 on this credit (the lane adds the
      registered pulse to its count in the cycle it decides)
====  ===============================================================

Four credits therefore keep a lane at one update per cycle. The lane starts
with six and the queue has six entries, which leaves two for a boundary
register that placement may add. A transport register after the queue is
outside the loop.

Bank pipeline
~~~~~~~~~~~~~

Every bank operation passes through E2 to E6: a lane update (saturating
add), a segment write (overwrite) or a stream read (the forwarded value
after E5, not written). A bank takes one operation per cycle, so its read
port and write port never serve two clients at once.

A read at E3 misses the three older operations whose writes land at its E5,
its E4 and its own E3, where the macro's read data is not defined. The
pipeline keeps the results and rows of those three (the sum register and two
history registers) and forwards the youngest match. The row compares are
made in the E3 to E4 cycle and registered, so the one-cycle loop from the
sum register back into itself holds only a 4:1 select and the saturating add
on I and Q.

For example, take two updates of sample 1,001 (bank 1, row 125) from lanes 0
and 2 that reach E2 in consecutive cycles. The second reads row 125 while
the first is one stage ahead, so the macro returns the value from before
both. Its registered compare has found the match, so the select takes the
sum register, which holds the first update's result, and the second update
adds to that. With one idle cycle between them the first result comes from
the first history register, and with two from the second, whose write lands
at the same edge as the read.

Crossbar and stream beats
~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter gives rotating priority from a free-running 2-bit pointer. It
is replicated at each lane queue head, at each bank and at the stream beat
register, so the lane side pops its queue and the bank side selects its
input in the same cycle. All copies see one registered broadcast of 20 bits:
each lane head's valid bit and bank index, and the pending stream beat's
valid bit, bank pair and forced flag. Every pointer copy runs on the
ungated core clock, so the copies agree whether or not the bank clocks run.
The 13 copies are separate registers. Synthesis shares some of their decode
logic between copies, since all of them decode the same broadcast, and
placement met timing with that sharing in place.

A segment or residual beat holds two samples of one row and needs a bank
pair (0 and 1, 2 and 3, 4 and 5, or 6 and 7). It takes its pair in a cycle
in which no lane wants either bank. A beat that has waited 8 cycles is
forced and wins its pair in the next cycle, and the forced flag tells the
lane-side copies that the lanes wanting those banks lose. A stream read is
taken only when its engine's response buffer has room for the beat, so a
low ``seg_out_ready`` or ``res_rsp_ready`` stops requests, never the banks.

Throughput
~~~~~~~~~~

Without bank conflicts four lanes write 4.0 updates per cycle and one lane
1.0. Two lanes collide only while their indices agree modulo 8, and one
stall separates them for the rest of the pass. On the sustained workload a
lane idles about 28 cycles between passes (``pass_end`` to the top, the
scheduler, ``job_valid``, start-up and pipeline fill). Passes average 2,304
samples, so this costs 1.2%. A residual beat every 30 cycles, forced at
worst, takes two banks for a cycle and costs at most 2 / 30 = 0.07 updates
per cycle. We expected 4 x 0.988 - 0.07 = 3.88 updates per cycle, less a few
collisions at pass starts, against the required 3.5. The bench measures
3.85 (bench-1, seed 1, and 3.61 to 3.88 on seeds 2 to 9). Without conflicts
it measures 3.96 for four lanes and 0.99 for one, short of 4.0 and 1.0 by
the gaps between passes.

Scheduler and slot states
-------------------------

The rules are given in *Watzmann-SIC interface*, sections "Slot state and
parameter sets", "Jobs and the scheduler" and "Stream engines". Here we
explain why they are so. The scheduler keeps up to four waiting jobs per
lane in arrival order, and up to three more that are running (``job_valid``
sent) or unfinished (``pass_end`` seen, last write pending).

A job finishes when the datapath reports its last update written at E6, or
on ``pass_end`` with ``pass_empty``. Each report finishes the oldest
started job, because jobs finish in the order their passes started, which
is not arrival order once a subtract waiting for its LLRs has been passed.
The ``pass_end`` alone is too early.
An add-back that ends at sample 1,001 can still have its last updates in
the lane queue behind conflicts, and a residual read or the unload would
then miss them. A pass with no updates must still finish, or its slot and
any read pass waiting on it would hang.

A packet longer than one window needs a pass in each window it touches, so
every job carries its window base, and only the subtract flagged as the
last window commits the slot. If the first window's subtract committed, the
second window's pass would subtract the old replica and the residual would
stay wrong. At commit the new parameter set is copied into the current set,
which add-backs use, so a descriptor that arrives between the subtract and
the next add-back does not change the replica that is restored. The
scheduler sends ``commit_valid`` at least one cycle before any later
``job_valid`` of that slot.

Jobs of one slot run in the order written, and add-back goes ahead of
subtract only between slots. Otherwise an add-back of slot 5 written after
its subtract would run first and leave +r(k-1) - r(k) in the window. A
subtract may be written before its LLRs arrive. LLRs are taken while jobs
are queued, until the new buffer is complete, and the subtract waits while
other slots' jobs pass it. Holding the LLRs instead would deadlock, and
running the subtract would commit an empty buffer.

Residual reads run in read passes. Opening a pass fences the add-backs
already written, and requests are taken once those have finished, while
later add-backs run on. Holding reads while any add-back was pending would
starve the despreader under a busy queue. Note that a held descriptor or LLR
header stops its whole port, which serves all four lanes.

Memories
--------

===================================  ============  ===============  ==================  ==============
macro                                count         size (um)        wrapper             use
===================================  ============  ===============  ==================  ==============
``RM_IHPSG13_2P_512x32_c2_bm_bist``  8 in the top  685.49 x 219.77  ``sram_2p_512x32``  residual banks
``RM_IHPSG13_1P_256x32_c2_bm_bist``  2 per lane    416.64 x 118.78  ``sram_sp_256x32``  symbol store
===================================  ============  ===============  ==================  ==============

The wrappers tie the BIST inputs off, tie ``A_DLY`` and ``B_DLY`` to 1 and
set the bit mask to all ones. At the slow corner the two-port read takes
6.56 ns from clock and the single-port read 5.13 ns. Both macros have their
signal pins on the lower edge in R0 and their power pins on Metal4.

Clocks, resets, scan and idle power
-----------------------------------

``clk`` enters at the middle of the north edge and runs down the channel
between lanes 0 and 1 to a root in the north band on the die's centre line.
Beside the root sit the four lane clock gates and the eight bank clock
gates, ``clock_gate`` wrappers on ``sg13g2_slgcp_1`` with the test enable
on ``scan_mode``. Eighteen more gates of the same kind sit with the
registers that they clock: one for the data of each lane queue, two in each
scheduler lane queue (entry fields, pass start fields) and six in the
stream engines (input buffers, response buffers and the two output pin
registers). Each of them has an early enable built from registers that
covers every write behind it, so no late grant or port ready reaches a
gate. Synthesis adds no gates of its own, because its gates tie the test
enable low and stop their registers in scan shift. The lane has no gates of
its own.

Insertion delay to any register of either level is limited to 5.1 ns and
skew to 0.8 ns. The plan aimed at 4.4 ns nominal, 2.6 ns from ``clk`` to a
lane's ``clk`` pin and 1.8 ns inside the lane. The lane's tree as built has
six levels with leaves of eight, 0.89 ns of insertion (0.57 ns typical,
0.38 ns fast) and 50 ps of skew (lane-route-1). We left it short on
purpose, because every nanosecond inside the lane is unshared branch that
OCV turns into skew at the boundary. The top balances its registers to the
lane's real latency, 2.6 + 0.89 = 3.49 ns nominal *(est.)*, which the late
derate takes to 3.49 x 1.05 = 3.66 ns, 1.44 ns inside the limit. Less about
0.4 ns of shared trunk, 3.1 ns of each branch is its own, and 5% OCV on it
opens 2 x 0.05 x 3.1 = 0.31 ns between two registers (0.4 ns planned), so a
nominal skew of 0.3 ns stays under 0.8 ns.

Each bank's macro clock pins hang on the leaf nets of its own pipeline
registers, about 0.5 ns early on purpose. The read path from E3 to E4 has
8.68 - 0.26 - 6.56 = 1.86 ns beside the macro's access. The 5% late derate
on the access takes 0.33 ns, the read data register's setup about 0.2 ns
and OCV on the last clock stages about 0.1 ns, which leaves about 1.2 ns for
wire and skew *(est.)*. As placed, with ideal clocks, these paths keep 0.87
to 0.97 ns. The early macro clock adds 0.5 ns to that, and costs the same
on E2 to E3 and E5 to E6, which have over 7 ns to spare. Macro clock pins
are not registers and do not count toward the skew figure.

Clock gates and hold
~~~~~~~~~~~~~~~~~~~~

A lane's gate is open while the lane has a job, a descriptor or LLR words in
flight, a register write or a commit, entries in its lane queue or credits
owed to it, and closes 16 cycles after all of these end. Its enable is a
register set on the edge that loads the first command for the lane, so the
lane's next edge captures that command. A bank's gate opens in the cycle in
which its arbiter copy sees a request for the bank, so the request register
catches the grant, and stays open until the pipeline has drained.

Hold at every lane boundary is between a gated and an ungated branch, where
about 0.3 ns of OCV can eat a flop's hold margin. The lane port budgets
therefore carry minimum delays. Hold into the lane is fixed inside the lane
and hold out of it at the top's lane queue. The plan counted one delay cell
on each of a lane's 182 inputs and 50 outputs *(est.)*. The -0.55 ns
minimum input delay asks for more, and hold repair in the lane put in 627
delay cells, three on most inputs and some at the symbol stores' data pins.
The worst hold slack went from -0.48 ns before the tree to +0.10 ns routed
(lane-route-1).

The bank macros need up to 1.04 ns of hold at the slow corner (``B_DIN``,
0.85 ns on the addresses). Clocked with their registers, the 416 input nets
of the eight banks would need 1.04 + 0.05 + 0.1 (OCV) - 0.28 (clock to
output) = about 0.9 ns of padding, four of the smallest delay cells at 0.28
ns each, 1,664 cells. The top's cell budget keeps 1,700 for this. The early
macro clock should cut the need to about 0.4 ns *(est.)*, and the flat run
at both corners gives the real figure.

Resets, APB crossing and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets are released through ``reset_sync`` wrappers in the top, and
the synchronized core reset drives the lanes' ``rst_n``. What a reset of one
domain alone does is given in *Watzmann-SIC interface*, section "Clocks and
resets". The readies are forced low by the synchronized reset itself.

The APB slave is the only logic on ``apb_clk``. Each access crosses to the
core domain by one request and acknowledge handshake, the request through
a ``sync_bit`` wrapper and the acknowledge through ``sync_bit_clear``, so
every register lives in the core domain. The held address and data have no
reset, and a new request is raised only after the previous
acknowledge has fallen, so an ``apb_rst_n`` in mid-access cannot issue a
second copy. The core reset is synchronized into the APB domain, so that an
access during it completes with ``apb_slverr``. A request that is still up
when the core leaves reset may already have been served, so the register
block leaves it unanswered and its response registers change only for a
served request. The core reset port clears the first stage of the APB
slave's acknowledge synchronizer, so an acknowledge that a reset cuts short
completes the access only if it has already reached the second stage. The
APB slave takes an acknowledge only while it sees the core out of reset,
and ends an access that saw the core in reset itself,
once the core has been back for 8 ``apb_clk`` cycles, longer than a served
request takes to be answered (5 core and 3 ``apb_clk`` cycles).

Scan uses mux-D flops in twelve chains, two per lane and four in the top,
all at the top's ports. A lane has 3,130 flops and the top 6,305, against
the planned 3,000 and 5,000, so the top's chains are now the longest at
1,577 flops, 63 us per load at 25 MHz. In ``scan_mode`` the clock gates are
open and the reset synchronizers pass the port's reset. A chain never ends
on a synchronizer's first stage, nor on a flop without reset, so every
``scan_out`` is known after a functional reset, and ``scan_en`` gets its own
buffer tree.

Idle power
~~~~~~~~~~

With no packet scheduled every gate is closed: the lane and bank gates,
and the eighteen gates of the lane queues, the scheduler's lane queues and
the stream buffers. The plan's 7% rested on about 1,500 registers running
on and on data switching as large as the clock power. Neither held on the
first routed top: with the lane queues, stream buffers and scheduler queues
on the ungated clock, the top drew 28.0 mW at idle, 19.7 mW of it in
registers and 7.9 mW in the clock network, and the idle figure came to
19.6% (top-signoff-2). A scan flop clocked with steady data takes about
2.5 uW, plus about 1.6 uW of clock network, so those 3,900 registers
explained most of it.

With the gates, the top draws 10.8 mW at idle (6.5 mW in registers, 4.0 mW
in the clock network) and the four lanes, gated off, 0.004 mW each. On the
sustained workload the top's standard cells draw 48.5 mW and each lane
20.9 mW, 132.3 mW in all, so idle power is 8.2% of full load
(top-signoff-4 and lane-signoff-4 layouts, the sign-off power method at the
typical corner). What is left at idle is the ungated scheduler state, the
APB and register block, the stream engines' control and the clock trunks
up to the gates.

Floorplan
---------

Utilization is counted as the layout tools count it, standard cells and
macros over the core area.

At ``DESC_ENTRIES`` = 14 the lane synthesizes to 15,093 cells without
buffers, 266,670 um\ :sup:`2`, and 1,329 buffers (synth-14). The floorplan
counts each of the 3,130 flops as its scan twin, 3.84 x 3.78 = 14.5
um\ :sup:`2` larger, so the cells come to 324,663 um\ :sup:`2`, and the two
SRAMs add 2 x 416.64 x 118.78 = 98,977 um\ :sup:`2`. At 52% the lane needs
423,640 / 0.52 = 814,692 um\ :sup:`2`, and a 2:1 rectangle of that area on
whole sites and rows is a core of 1,276.8 x 638.82 um (51.9%), in a die of
1,281.6 x 646.38 um. Placement takes it to 53.4% (lane-place-1) and routing
to 55.9% (lane-route-1). The plan's 1,215 x 608 um came from 285,000
um\ :sup:`2` of cells *(est.)*, which left out the scan twins, 45,400
um\ :sup:`2`, and the buffers, about 12,600 um\ :sup:`2`, so the lane grew
by 5% each way. The SRAMs sit in R0 in the middle of each half of the north
edge, pins facing south into the logic. Every lane port is on the south
edge, 234 pins on Metal2 and Metal4.

A descriptor slot costs (15,976 - 15,093) / 2 = about 440 cells, from
synthesis at 16 and 14 slots (synth-16, synth-14), not the 180 planned.
Most of it is the parameter table, a new and a current set per slot, about
half the lane. So 14 slots come nearest the planned 15,000 cells, where 13
would give about 14,650. A slot owns floor(256 / 14) = 18 words of each buffer, 72
symbols, so a packet is at most 72 x 512 = 36,864 samples, nine windows
long.

The top synthesizes to 25,247 cells without buffers, against the first
estimate of 13,000. The datapath's 4,786 flops alone exceed what 13,000
cells can hold, so the top's planned size is corrected to 25,000, with no
function cut or added to reach either figure. The design then comes to
about 4 x 15,000 + 25,000 = 85,000 cells, against the first estimate of
73,000. Sign-off holds each level's synthesis to at most 1.5 times its
planned size. The top's cells by part are:

===============================================  ================
part                                             cells
===============================================  ================
datapath                                         17,361
datapath, each of the 8 bank pipelines           about 950
datapath, each of the 4 lane queues              about 1,100
datapath, unload and residual response buffers   about 1,700 each
scheduler                                        5,208
registers                                        1,132
descriptor port                                  522
APB slave                                        327
LLR port                                         318
===============================================  ================

The eight banks form a block of two rows of four in the middle of the die.
Columns are 40 um apart, the most allowed between partitions, so the block
is 4 x 685.49 + 3 x 40 = 2,862 um wide, with a 100 um channel on either
side to the core edge. The plan had 60 um between columns and no side
channels. The rows stand back to back, 22 um apart once on the row grid, so
the block is 2 x 219.77 + 22 = 462 um high. Banks 0 to 3 form the north
row, mirrored (MX) so that their pins face north, and banks 4 to 7 the
south row in R0, pins facing south. The banks block Metal1 to Metal4, so
the wires between the bands run in the channels on Metal2 and Metal4, 166
tracks in each column channel and 416 in each side channel, with TopMetal1
over the banks where needed. The side channels also carry the control buses
from the east corners to the far lanes. About 350 wires cross *(est.)*.

A band runs along each row's pin edge. It holds that row's four bank
pipelines, the crossbar selects, two lanes' queues and the top's lane port
registers. The plan made it 90 um deep, sized by its east-west wiring
rather than its cells, since the crossbar broadcast and the lane buses have
only Metal3 and Metal5 along it, and left the first global route to show
whether it must grow. It had to. Trial global routes overflowed on 49,043
tracks with the planned bands (top-place-1), 86,000 at 140 um, 26,000 at
200 um and 16,000 at 240 um with the 100 um side channels. About 2,000 were
left once each lane queue was held in the band across from its lane.

Placement regions hold the band's contents, and let other cells in. Each
bank's pipeline, with its arbiter copy, takes a region 360 um wide and 120
um deep over the middle of its bank at the pin edge. Over the bank's whole
width the one-cycle sum loop spread along the data pins and missed by about
7 ns. Each lane queue, with its arbiter copy, takes a region 600 um wide in
the rest of the band, across from its lane's update pins, so the wire from
the lane's output register stays within the lane's port budget.

Lanes 0 and 1 stand on the core's north edge in R0, and lanes 2 and 3 on
its south edge, mirrored (MX) so that the same pin edge faces the banks.
The two lanes of a side are 39.4 um apart (40 um on whole sites), which
leaves (3,062.4 - 2 x 1,281.6 - 39.4) / 2 = 230 um at each side for the
segment stream logic (west) and the descriptor, LLR and residual logic
(east). The bank block sets the width, 2,862 + 2 x 100 = 3,062 um, since
the lanes need only 2,803 um with their corners. The height is
2 x (646.38 + 240 + 219.77) + 20 = 2,232 um, with three rows more for
putting the banks on the row grid. On whole sites and rows the core is
3,062.4 x 2,245.32 um, and with 4.3 um at each side and 7.6 um at top and
bottom the die is 3,071 x 2,260 um, against the plan's 2,970 x 1,900 um.

Lanes and banks take 4,518,804 um\ :sup:`2` of the 6,876,068 um\ :sup:`2`
core and the top's cells 587,174 um\ :sup:`2`, 74.3% at the floorplan and
75.1% placed, where the plan expected 81%. The top's cells fill only 25% of
the area that lanes and banks leave, so wiring, not cells, sizes the die.

The segment streams have 134 pins on the west edge and the descriptor, LLR
and residual ports 180 on the east edge, each stream beside the lanes whose
band it reaches first. APB, clocks, resets and scan, 111 pins, sit at the
middle of the north edge and run down the gap between lanes 0 and 1, which
has 164 tracks on Metal2 and Metal4.

As placed, the top meets setup with 0.26 ns to spare. A trial global route
gives -2.9 ns, from nets on the crossbar's request select and on the read
response tree that the router detours. These are being repaired in
routing, and the spare latency cycle for a transport register stays the
fallback.

Lanes 0 and 2 see mirror images of the same surroundings, and so do lanes 1
and 3. Lanes 0 and 1 do not, because their far banks lie on opposite sides
of the same pin order, and only the north pair has the APB and clock channel
between them. The lane port budgets are therefore a first set, to be
closed in all four placed contexts and revised once from flat timing, with
a record of which ports moved and by how much.

Power grid and layers
---------------------

=====  ===================  ==================================================  ==========
level  signal layers        grid                                                IR share
=====  ===================  ==================================================  ==========
lane   Metal1 to Metal5     Metal1 rails, Metal5 and TopMetal1 straps, Metal5   1%
                            straps across its SRAMs' Metal4 pins, power pins
                            on TopMetal1
top    Metal1 to TopMetal1  Metal1 rails, Metal5 and TopMetal1 straps, Metal5   2%
                            grid across each bank's Metal4 pins, TopMetal2
                            straps with the chip's power, joined to each
                            lane's TopMetal1 pins
=====  ===================  ==================================================  ==========

The drops of the two levels add, so the static limit of 3% per rail is
shared as 1% inside a lane and 2% in the top, 12 mV and 24 mV at 1.2 V. The
top takes the larger share because its grid carries the current of all four
lanes from the TopMetal2 straps, while a lane's current reaches its cells
from pins directly above them.

Budgets
-------

==================  =============================================  ========================================
item                budget                                         measured
==================  =============================================  ========================================
cells               15,000 per lane at ``DESC_ENTRIES`` = 14,      15,091 per lane, 25,355 in the top,
                    25,000 in the top (first estimate 13,000),     85,719 in all, without buffers
                    about 85,000 in all (first estimate 73,000)
``DESC_ENTRIES``    set once by the first synthesis, 8 to 24       14 (synth-16, synth-14)
outline             frozen at RTL freeze: lane at most 830,000     lane 828,401 um\ :sup:`2`, top 6,941,902
                    um\ :sup:`2`, top at most 6,950,000            um\ :sup:`2` (lane-signoff-6,
                    um\ :sup:`2`                                   top-signoff-6)
setup               8.68 ns less 0.26 ns, 5% OCV on cells and      lane +0.335 ns (lane-signoff-6), top
                    nets                                           +0.206 ns (top-signoff-6), flat +0.088 ns
                                                                   (flat-6)
hold                0.05 ns uncertainty                            lane +0.083 ns, top +0.100 ns, flat
                                                                   +0.069 ns (same runs)
insertion, skew     at most 5.1 ns and 0.8 ns across both levels   2.69 ns and 0.27 ns (flat-6)
latency             at most 7 cycles from lane output register     6 (latency check on the RTL)
                    to bank write
throughput          4.0 updates per cycle without conflicts, 1.0   3.96 and 0.99, 3.85 on the workload
                    for one lane, at least 3.5 on the sustained    (bench-1, seed 1)
                    workload
idle power          standard-cell power with no packet scheduled   8.2%, 10.8 of 132.2 mW (power runs of
                    at most 15% of the sustained workload's        the flat-6 layouts)
==================  =============================================  ========================================

The timing limits hold at the slow corner (1.08 V, 125 C), and hold also at
the fast corner. The modes are ``func`` and ``shift``. In ``shift`` both
clocks run at 40 ns (25 MHz) and every port has 10 ns. Every port is driven
by ``sg13g2_buf_2`` and loads 15 fF. The top's port delays in ``func`` are:

==========================  ===============================  =====================  =====
interface                   ports                            delay                  edge
==========================  ===============================  =====================  =====
segment streams             ``seg_in_*``, ``seg_out_*``      4.7 ns                 west
descriptors, LLRs           ``desc_*``, ``llr_*``            3.9 ns                 east
residual read               ``res_*``                        3.5 ns                 east
APB                         ``apb_*``                        8 ns on ``apb_clk``    north
==========================  ===============================  =====================  =====

Every lane input has a maximum delay of 2.0 ns and a minimum of -0.55 ns in
``func``, and every output 2.0 ns and 0.0 ns, counted from the mean clock
arrival of the lane's registers. Their derivation sits beside them in the
lane's functional constraints. It assumes the planned 1.8 ns inside the
lane, and flat timing revises them.

Verification plan
-----------------

A SystemVerilog reference model is written from *Watzmann-SIC interface*
at transaction level. The self-checking top-level testbench
is written from this specification by a different author than the RTL, and
compares the window with the model after every pass, and every residual and
unload beat. The lanes are tested where they stand, by the top's bench.

============  ======================================================================
run           what it drives and checks
============  ======================================================================
smoke         load, one packet through descriptor, LLRs, subtract, read pass, unload
windows       packets over two and more windows, commit only on the last window
order         jobs and words for a busy slot in both orders, a descriptor between
              subtract and add-back, subtracts before their LLRs, empty passes
tail          collisions forced at the end of a pass, then a read pass and an
              unload that must wait for the tail
rate          conflict-free rate of four lanes, and of one lane
gate          a lane held off the banks for over 16 cycles, gated banks while the
              arbiter copies run
resets        each reset alone, in mid-traffic, ``apb_rst_n`` swept across a write,
              an access in the first cycle after each reset ends; then the core
              reset while a bank holds an update between its read and its write,
              with the residual checked after reload (run ``resets,inflight``)
saturate      directed updates into saturation from one and two lanes, full-scale
              negation
backpressure  full-rate residual reads, ``seg_out_ready`` and ``res_rsp_ready``
              held low, forced stream beats
workload      the sustained workload, which prints ``FIGURE updates_per_cycle``,
              checks the residual read rate and gives the activity for power
idle          a loaded window with no packet scheduled, activity for idle power
collide       each lane's long subtract and add-back met by the others' short passes
              near its end, so that lane queues fill and up to four lanes contend
bounds        packets at, one sample off and far from the window's edges, across
              the sign of the distance, with empty, one-word and full buffers, and
              an add-back of a slot without a replica (run ``smoke,bounds``)
params        parameter sets and LLRs written for other slots while a pass runs, a
              commit arriving as the next pass sets up, descriptors for the
              running slot held through its subtract and add-back (run
              ``order,params``)
credits       core resets across four lanes' passes, then lane 0 alone, whose
              read pass must be released exactly when the interface latencies
              give it (run ``gate,credits``)
sticky        release 1.3: ``STICKY.clip`` written 1 and 0 by bit, reads and
              clears swept across one clipping update, a clear once every bank's
              clock has stopped, each reset alone with an access right after it
              (run ``tail,sticky``)
clip          release 1.3: clipping on I and on Q, up and down, in every bank,
              sums exactly at +32,767 and -32,768, and full-scale loads and
              reads, none of which may set the bit (run ``saturate,clip``)
cuts          ``JOB`` writes and ``STATUS`` reads cut by core resets of 1 to 12
              cycles that fall anywhere from the setup phase to the edge at which
              the master takes ``apb_ready``, each followed back to back by a
              ``CONTROL`` write that is read back, and the time by which a cut
              access ends (run ``backpressure,cuts``)
loadend       a ``CONTROL`` write of load 1 swept in eighths of a core period
              across the last beat of short loads. ``CONTROL.load`` may read 1
              only if further beats are then taken from beat 0, and the sweep
              must show writes on both sides of the end (run ``rate,loadend``)
============  ======================================================================

Release 1.3's bench checks every ``STICKY`` read against the model, which
records for each job whether an update clipped. Bit 3 may read either way
only while a clipping update may be in flight, as the interface allows.

Sign-off takes twelve runs, so ``bounds``, ``params``, ``credits`` and ``loadend`` run
after another test in the same simulation, as the run names show.

The sustained workload keeps every lane's queue full on a loaded window,
with passes of 512 to 4,096 samples at random starts and residual reads at
one beat in 30 cycles. Its throughput is the updates written divided by the
cycles from the first job start to the last job's finish. Window load and
unload, 2,048 beats each, are reported beside it. The workload stays out of
saturation, where the order between lanes decides the result.

The scheduler's messages and the bank pipeline are model-checked in Murphi,
and ``make model`` runs both outside CI. The message model
has one lane, two slots, a queue of three and two windows, and a message that
a state does not expect is an error. It checks per-slot order, commit on the
last window only, the parameter set each add-back uses, the read fence and
deadlock, and leaves out sample values and the crossbar. The pipeline model
follows one bank of two rows cycle by cycle from E2 to E6, with the forward
as stated above and values kept to a small saturating range. A macro read at
the edge of a write to the same row returns any value. It checks every read
and the final rows against the updates applied in E2 order. The message
model taught that jobs finish in the order their passes started, which
*Watzmann-SIC interface* now states in section "Jobs and the scheduler".
Each counterexample becomes a bench case.

Our own scripts cover what the sign-off command does not measure.

=================  =====================================================================
script             checks
=================  =====================================================================
scan shift         a simulation that shifts through every chain
four-state reset   no control output is unknown after reset
flat timing        both levels with extracted parasitics at slow, typical and fast, and
                   in shift at slow and fast, failing on setup or hold below zero
skew, insertion    clock skew and insertion over the registers of both levels, failing
                   over 0.8 ns and 5.1 ns
utilization        the floorplan targets (utilization, keep-outs, pin sides, macro
                   orientation, chains, routing layers), in CI
idle ratio         idle against workload standard-cell power
latency            cycles from E0 to the bank write without contention
sticky clip        release 1.3: ``STICKY.clip`` on the register block alone, its
                   latency and a set against a clear in exact core cycles
off-chain flops    every clocked flop on no scan chain is listed with its reason
lane budgets       the lane port budgets in all four placed contexts, functional at both
                   grades and in shift
=================  =====================================================================

CI runs the sign-off command's lock, design and bench checks, the flow
through global placement, the equivalence check of its netlist, the early
sign-off of each level and the floorplan check. The full build to GDS and
the complete sign-off run outside CI.
