Watzmann-SIC plan faults
========================

Before design work the plan was read against the requirements for faults
that a concrete failing case shows. This was done in two rounds. Rows R1 to
R10 come from the first round. Rows S1 to S6 come from the second, and their
fixes are now part of *Watzmann-SIC interface*. Each row gives the failing
case, the fix in the design and the bench run or model that covers it. The
fixes are described in *Watzmann-SIC specification*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - A packet covers samples 2,048 to 4,095 of one window and all of the
       next. The subtract in the first window swapped the buffers, so the
       pass in the second window subtracted the old replica and the residual
       stayed wrong.
     - high
     - Only the subtract flagged as the packet's last window commits the
       slot. Each buffer has a valid bit.
     - bench run windows
   * - R2
     - An add-back ending at sample 1,001 reported done while its last three
       updates still waited in the lane queue behind conflicts. The released
       residual read took sample 1,001 without them, and an unload could
       overtake a tail in the same way.
     - high
     - A job finishes only when its last-flagged update is written at E6.
       Read passes and the unload wait for that.
     - bench run tail
   * - R3
     - With a subtract for slot 5 queued, a later add-back for slot 5 ran
       first by add-back priority and left +r(k-1) - r(k). A descriptor or
       LLR header for a slot with a running pass also rewrote its
       parameters or symbols halfway through.
     - high
     - Jobs of one slot run in the order written, and add-back goes first
       only between slots. Descriptors and LLR headers for a busy slot are
       held. A pass latches its parameters when it starts.
     - bench run order
   * - R4
     - A credit loop of four cycles against two or three queue entries in the
       top held four conflict-free lanes to 2.67 or 3.0 updates per cycle.
     - high
     - Six lane queue entries and six credits at reset, with the loop
       written out cycle by cycle.
     - bench run rate
   * - R5
     - Residual reads always won their two banks. With the despreader at one
       beat per cycle four lanes fell to 3.43 updates per cycle, and a
       stride of four beats stopped the lanes.
     - medium
     - Lanes win. Stream beats take bank pairs that no lane wants and win
       after waiting 8 cycles. The sustained workload states its residual
       read rate.
     - bench runs backpressure and workload
   * - R6
     - A lane that waited more than 16 cycles for grants closed its clock
       gate, and the credits returned afterwards reached a stopped clock.
       After three such losses its next job never finished and residual
       reads stalled.
     - medium
     - The lane's gate stays open while it has queue entries or is owed
       credits.
     - bench run gate
   * - R7
     - ``apb_rst_n`` asserted 3 ns after an APB write raised its request.
       The core sampled the cleared address and data and wrote 0 to
       register 0x000.
     - medium
     - The held address and data have no reset. An access in flight takes
       effect once with its own address and data, or not at all.
     - bench run resets
   * - R8
     - A window value of I = 32,000 with +1,500 from lane 0 and -1,500 from
       lane 1 ends at 31,267 or 32,000 depending on order, which a
       transaction model cannot predict. Negating -32,768 gave -32,768.
     - medium
     - The order of arrival at the bank request register is the stated
       outcome. The random workload stays out of saturation. The lane clamps
       its output to plus or minus 32,767.
     - bench run saturate
   * - R9
     - 5% OCV on about 4 ns of unshared clock branch took 0.42 ns. A lane to
       top flop pair with ideal skew then missed hold by 0.04 ns at the fast
       corner, an insertion of 4.8 ns derated to 5.04 ns, 60 ps from the
       limit, and the bank read path kept 0.76 ns, less than the planned
       skew.
     - medium
     - 4.4 ns nominal insertion (2.6 ns to the lane pin, 1.8 ns inside).
       Lane budgets carry minimum delays and each side has its own hold
       fix. Bank macros are clocked about 0.5 ns early. The top's cell count
       keeps about 1,700 hold cells.
     - flat timing at both corners with skew and insertion (flat-4: hold
       +0.069 ns at the fast corner, 2.80 ns of insertion, 0.36 ns of skew)
   * - R10
     - The plan took 52% of the area left after the SRAMs, but the tools
       count cells and macros over the core area. By their measure the
       1,170 x 585 um lane came out at 56%.
     - medium
     - Utilization is counted as the tools count it. The lane is about
       1,215 x 608 um and the die about 2,970 x 1,900 um, both recomputed
       from the first synthesis.
     - floorplan check in CI
   * - S1
     - The arbiter copies at the banks stopped with the bank clock gates, so
       their pointers fell behind the copies at the lanes and the two sides
       granted different lanes. A forced stream beat was also missing from
       the broadcast, so lane-side copies took banks that the beat had won.
     - high
     - Every pointer copy runs on the ungated core clock. The broadcast
       carries the stream beat's bank pair and forced flag.
     - bench runs gate and backpressure
   * - S2
     - A job held no window position, so a pass of a packet spanning several
       windows placed its replica at the wrong samples.
     - high
     - Every job carries its window base (``JOB`` register).
     - bench run windows
   * - S3
     - A descriptor for the packet's next decode, taken between its subtract
       and the following add-back, overwrote the only parameter set. The
       add-back then restored a different replica from the one subtracted.
     - high
     - Each slot has a new and a current parameter set. The new set is
       copied into the current one at commit, and add-backs use the current
       set.
     - bench run order
   * - S4
     - A subtract written before its LLRs held the LLRs, because the slot
       had a job queued, while the subtract waited for them, so both
       deadlocked. Run without them, it committed an empty buffer.
     - high
     - LLRs are taken while jobs are queued, until the new buffer is
       complete. The subtract waits for them, and other slots' jobs pass it.
     - bench run order
   * - S5
     - An add-back of a slot with nothing subtracted issued no update, so no
       last write ever came and the job never finished. Its slot and any
       read pass waiting on it hung.
     - high
     - The lane reports an empty pass with ``pass_empty``, and the scheduler
       finishes the job at once.
     - bench run order
   * - S6
     - Under a busy queue an add-back was always pending, so residual reads,
       which waited for every pending add-back, starved.
     - medium
     - Reads run in read passes, which wait only for the add-backs already
       queued when the pass opens. The workload checks the read rate.
     - bench run workload

The covering runs are planned, and none of them is reported here as passed.
Which of them have run, and with what result, is recorded in the run
records.

Release 1.3 ECO plan
--------------------

The ECO plan of release 1.3 (*Watzmann-SIC release 1.3 ECO plan*) was read
against the interface, the RTL change and the release 1.2 layout before the
stage's routing was settled. Rows E1 to E7 are its faults. The read found
no functional fault: a second simulation of all 141 candidate nets, over
every combination of the register block's 16 decode inputs and with sums
biased to the range edges and selects that are not one-hot, found no net
that differs from its role.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first trial of the stage rerouted 197 nets, because the detailed
       router moved 54 neighbours to make way, against the 153 that the
       plan counts.
     - high
     - Every net that the stage does not touch is held as special wiring
       while the touched nets are routed, and only the 9 nets whose wires
       lie over a connected pin are routed again with them.
     - frozen check and the goal ``nets_rerouted`` of sic_top_eco
   * - E2
     - The plan gave the clip taps' branches as at most 58 um, where the
       plan run's connections measure 13 to 238 um from the spare to the
       net's nearest pin.
     - medium
     - The plan gives each tap's distance from the run. The stage now picks
       the candidate net with the pin nearest the cluster, not the nearest
       driver.
     - plan run, ``reports/eco_edits.tsv``
   * - E3
     - The plan gave spare distances only by reference, the new paths'
       timing as setup at slow and hold at fast only, and no routed timing
       of the new endpoints.
     - medium
     - The plan has a table of tap distances by bank, setup and hold at both
       corners for each kind of endpoint, and flat timing reports the
       routed loop and the new paths (``loop_setup_slack_ns``,
       ``clip_setup_slack_ns``, ``clip_hold_slack_ns``).
     - flat timing at three corners
   * - E4
     - The plan counted 10 flip-flops; the edits use 9.
     - low
     - The plan says 9, and the scan check's list names the 9.
     - scan check, ``eco/offchain_flops.tsv``
   * - E5
     - The stage only printed its antenna and router marker counts, so a
       route that left violations would have gone on.
     - low
     - The route stage fails on any antenna violation or router marker on a
       routed net, and on a change of the cell count.
     - ECO route stage
   * - E6
     - The new flops are off the scan chains and read data bit 3 captures a
       value through ``STICKY.clip`` that scan does not control, which the
       plan did not state.
     - low
     - Stated in the plan and the README's weaknesses; the logic is not
       covered by scan test.
     - scan check lists the 9 flops
   * - E7
     - The plan's timing table mixed D-pin checks with the reset recovery
       checks that the report lists first.
     - low
     - The table gives D-pin and reset checks in rows of their own.
     - plan run, ``reports/eco_plan_timing.rpt``


Release 1.4 revision plan
-------------------------

The revision plan of release 1.4 (*Watzmann-SIC release 1.4 revision
plan*) was read before the first layout for faults between what chip
integration sees, the scan chains, the reset and clock gating of the nine
registers that 1.3 added, and what a 1.3 part and a 1.4 part do
differently. Rows F1 to F8 are its faults. The read confirmed that a bank's
clip flag falls one edge after a clipping update: ``sum_write`` is high in
the same E5 cycle and holds the bank's clock gate open for that edge
(``clock_enable`` in ``sic_bank``), so ``STICKY.clip`` is not set again
after software clears it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The released interface lists the supply pins ``VDD`` and ``VSS``
       first. The floorplan has no supply ports yet, so placing pins from
       the file stopped on them.
     - high
     - The floorplan skips the supply pins, which the grid stage builds as
       in 1.2, and fails on any signal port without a pin. The frozen check
       compares the supply pins and straps of the final layout.
     - floorplan log (425 signal pins placed), frozen check
   * - F2
     - The chip balances ``clk`` to the top's mean register arrival of 1.3
       (2.57 ns at slow). A new tree moves that mean, and the difference
       comes out of the port budgets at the chip, which the top's sign-off
       cannot see.
     - high
     - The integration notes give the 1.4 means and state that the chip
       rebalances to them. Buffers at the clock pin that would have brought
       the mean back were tried: the timer did not read their delay until
       the next repair, four went in for two, and the mean came out 0.22 ns
       late, so they were taken out.
     - the top's sign-off clock figures against 1.3's, in the run record
   * - F3
     - The plan left open whether the mutant disagreement changes the RTL.
       If it does, a 1.3 part and a 1.4 part differ at reset release while
       both read the same ``ID``.
     - high
     - The cause was found first (run record, section "Release 1.4"), and
       the plan states the outcome. Equivalence proves the 1.4 netlist
       against the same RTL as 1.3's ECO netlist.
     - mutants check at draws 4 and 5, equivalence
   * - F4
     - The no-last rule of the chains named ``u_apb.*`` but not the APB
       reset synchronizer ``u_apb_reset``, whose second stage is on
       ``apb_clk``. A chain ending there would drive ``scan_out`` from the
       APB clock.
     - low
     - ``u_apb_reset.*`` joins the rule. The chains of the 1.4 layout end
       on core clock registers.
     - scan chain report, scan shift check
   * - F5
     - The frozen check holds pins, outline and straps, but the abstract's
       antenna values, the decap and the pin loads come from the new
       routing.
     - low
     - The integration notes give the new antenna table and decap figure,
       and ask the chip to run its antenna check again.
     - hand-off antenna table
   * - F6
     - The floorplan places pins from the same file that the frozen check
       reads, so for pins the check proves that the flow followed the file.
     - low
     - The file is written by a committed generator from a rebuild of
       ``v1.3`` whose sign-off figures equal those of the release run. The
       outline and straps are still built independently.
     - 1.3 rebuild, run record
   * - F7
     - The committed lane budget table carries flat figures from the 1.3
       top, and the hand-off compares it with the latest flat run.
     - low
     - The table is renewed from the 1.4 flat run before the release run.
     - hand-off table comparison
   * - F8
     - Both parts read ``ID`` 0x5349_4302, and each needs its own scan
       pattern set.
     - low
     - The integration notes give the chain lengths of both releases, so a
       chain-length flush tells them apart.
     - scan shift check

Release 1.5 grade plan
----------------------

The grade plan of release 1.5 (*Watzmann-SIC release 1.5 grade plan*) was
read before the layouts were signed off, for faults between the lane
budgets in the four placed contexts at both periods, hold between gated and
ungated branches at the fast corner, the APB crossing at the new clock
ratio, shift mode on the new trees and the frozen chip interface. Each
finding was timed on the release 1.4 layouts at 8.138 ns and on trial
layouts of the grade with the layout flow's own parasitics. Rows G1 to G8
are its faults; G9 was found later, by the release run.

The read found these sound. One set of lane budgets in ns serves both
clocks, because each counts from the lane's mean register clock and only
each level's internal paths see the period. No delay cell stands in front of
any of the 720 lane inputs in the top, so the tighter early budgets did not
move hold padding into the top, and flat hold at the lane pins is at least
0.53 ns at the fast corner. The APB request and its held data leave on one
APB edge and the core takes the data at least two core periods after it
first samples the request, and the response is held until the request
falls, so one core period stays a sufficient bound on the crossing paths
at both grades. The lane's timing views carry no conditional arcs, so the
functional early budgets apply in shift mode as they do in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The lane's floorplan sized its core from the synthesized area, which
       is 709 um2 smaller at 8.138 ns. The lane came out one site narrower
       (die 1280.64 against 1281.60 um), lanes 0 and 2 moved by 0.96 um,
       and 732 of the 2,668 TopVia2 arrays under the frozen straps moved
       with them.
     - high
     - The lane keeps its released core of 2,660 sites by 169 rows, and the
       floorplan fails if the cells fill it beyond the planned 52%. The
       floorplan check fails on any other die size, which its bad input
       shows.
     - frozen check of both top configurations, floorplan check
   * - G2
     - The lane's scan ports kept -0.55 ns early and 2.0 ns late. The lane
       padded ``scan_in`` with three delay cells (1.9 ns at slow), and the
       top delivers it 4.7 to 5.2 ns after the lane's mean, so the lane's
       own sign-off could not see that the path kept 0.1 to 0.4 ns.
     - high
     - The scan ports get budget lines of their own, from flat timing like
       the other ports (5.6 ns late and -0.30 ns early for ``scan_in``,
       7.0 ns late for ``scan_out``), and flat timing and the budget table
       now cover them. In shift they are 10 ns plus the same share of the
       top's path (G9).
     - flat budget table, lane sign-off
   * - G3
     - In shift mode the constraints take ``clk`` and ``apb_clk`` in phase
       at the pins. A chip that balances each clock to its own mean (core
       1.019 ns, APB 0.407 ns at fast on the trial top) delivers
       ``apb_clk`` 0.61 ns late, which leaves 0.04 ns of hold on the scan
       link from ``u_regs.u_req_sync.stage1`` to
       ``u_apb.u_ack_sync.stage2``.
     - high
     - The integration notes give the window in which ``apb_clk`` must
       reach its pin against ``clk`` in shift mode, from the top's hold
       across the two clocks at the fast corner in both directions, with
       0.1 ns in hand, and say that balancing each clock to its own mean
       falls outside it.
     - integration notes, shift-mode timing of the top
   * - G4
     - Flat timing took each lane's mean clock from the late arrival of
       rising edges, while the constraint helper takes it midway between
       early and late. Inputs were judged 0.16 ns early and outputs
       0.16 ns late, and the top's route repair carried a 0.16 ns output
       margin for what it took to be an error of the lane's view. The first
       derivation of the grade's budgets left 0.14 to 0.26 ns of margin
       where it meant 0.3 ns (``cfg_data``, ``llr_wdata``, ``llr_wslot``).
     - high
     - Flat timing takes the mean as the helper does and a pin's worse
       edge, the budgets were derived again from a new flat run of the 1.4
       layouts (several late budgets rose by 0.1 to 0.2 ns), and the
       output margin is gone.
     - flat budget table
   * - G5
     - The plan put a ``buf_16`` at the ``clk`` pin. The gap between lanes
       0 and 1 under the pin has no rows for 665 um, so the buffer lands at
       the gap's mouth beside the tree's own root, and its 16 fF input only
       adds to the port's 98 fF of wire.
     - low
     - The item was dropped after one trial layout. The tree's root stays
       at the gap's mouth, and the integration notes give the pin's load.
     - trial layout in the run record
   * - G6
     - The integration notes still gave the lane's early input bound as
       -0.55 ns, 8.68 ns only, and the 1.4 clock table. A top built to
       that would launch up to 0.65 ns early into a lane that pads only to
       its new early budgets.
     - medium
     - The notes give the per-port budgets of both kinds, both grades, the
       new clock table and the shift phasing.
     - integration notes
   * - G7
     - No step of the top's flow holds the top to the lanes' early budgets.
     - low
     - The flat budget check fails on any early miss at the fast corner,
       and it runs in every sign-off.
     - flat budget table
   * - G8
     - The top's reset bound of one core period ends at the synchronizers
       and the test bypass, while its comment said that an asserted reset
       reaches every register within a cycle. The assertion through the
       synchronizers' clear is not timed.
     - low
     - The comment and the notes say what the bound covers.
     - constraints
   * - G9
     - Found after the review, by the lane budget table at 115.2 MHz of the
       release run (flat115-2), not by the read. The lane's scan chains
       start and end at the top's scan ports, whose functional budget is
       half the period, so the top's share of a lane scan path grows by
       0.271 ns at 8.68 ns, and the statement above that one set of
       budgets in ns serves both clocks does not hold for the scan ports:
       ``scan_out`` out of lane 2 needs 7.051 ns after the pin against its
       7.0 ns budget. The lane meets the budget by +0.861 ns and flat
       timing of the scan feeds has +0.991 ns at 115.2 MHz, so the block
       times; the split between the levels is what is wrong.
     - low
     - A scan line gives the top's share of the path beyond its scan port
       budget (1.531 ns in, 2.931 ns out), and each mode adds that budget:
       half the period in the functional mode, which gives 5.6 and 7.0 ns
       at 8.138 ns and 5.871 and 7.271 ns at 8.68 ns, and 10 ns in shift.
       The same flaw had left the shift budgets at 11.0 ns, short of the
       top's share.
     - ``make lane-budgets-115m2`` and the shift budget table, both in
       ``make signoff``

Core reset during an APB access
-------------------------------

The change that ends an APB access with ``apb_slverr`` when a core reset
falls after the core has answered it (*Watzmann-SIC interface*, section
"Clocks and resets") was read against the interface, the specification and
the RTL of the APB slave and the register block, for orphan acknowledges,
requests that one side takes as served and the other as pending, back-to-back
accesses, an APB reset together with a core reset, short resets, the test
bypass, metastability beyond the stated window, and the bounds at both core
periods and a slower APB clock. Each case was worked edge by edge and run in
a zero-delay simulation of the two blocks and both reset synchronizers (1,500
random cases of five accesses at 8.68/20, 8.138/20, 8.68/40 and 8.138/100
ns, resets of 0.3 to 12 core cycles and of 40 APB cycles, with an APB reset in
a fifth of them). It found no wrong data and no hang: the response
registers cannot change while a request is up after a reset, an
acknowledge cut short by a reset leaves the APB side's synchronizer before
the APB side sees the core back, a request that the core serves after its
reset is answered 120.7 to 123.4 ns after the APB side sees it back,
against the 160 ns of quiet that it waits, and a request that the core
leaves pending always meets the APB side's view of the reset. Metastability
was reasoned about and not simulated, and a reset narrower than a flop's
minimum pulse width, two resets within one access and APB clocks above
50 MHz were not studied. Rows A1 to A3 are its faults.

The clear of the acknowledge synchronizer's first stage by the core reset
port came after that read and was read on its own against the same
documents and RTL, with a zero-delay simulation of the APB slave, both
synchronizers, both reset synchronizers and the register block (a sweep of
the reset's moment in 0.02 ns steps at eight clock phases, and 80,000
random trials of six accesses at 8.68/20, 8.138/20 and 8.68/40 ns with the
delay from the ``rst_n`` pin to each side drawn from 0 to one core period,
core resets of 0.1 ns to 40 APB cycles and an APB reset in a fifth of the
trials). The latest reset at the synchronizers that left an access with
the core's earlier response was 39.99 ns before the completion edge at an
APB period of 20 ns and 79.99 ns at 40 ns, exactly two cycles, against
three before the change. Two broken copies of the RTL (a pending request
served after the reset, and response registers cleared by the reset)
failed the random run. The first stage may be released by the clear while
the acknowledge is high, when a short reset reaches the APB side before the
core side; that is an ordinary synchronizer input and the second stage
settles it. The gate that combines the two resets cannot pulse the first
stage's reset with a clock edge inside the pulse, and in test mode both of
its inputs come from pins through the synchronizers' bypass. Gate delays
and metastability were reasoned about and not simulated. Rows A4 to A6 are
its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The interface counted an access's start from its setup phase. The
       APB side raises its request two cycles later when idle, one more
       right after another access, two more after an access that a long
       core reset ended and four more after an APB reset. A write right
       after a read, with ``rst_n`` low for one core cycle 40.5 ns after
       the read completed, started 2.46 cycles before ``rst_n`` rose by the
       old count, yet was served normally, without ``apb_slverr``.
     - low
     - The interface counts an access's start from the edge that raises the
       request and gives the extra cycles. Status and effect agreed in
       every case.
     - bench run ``backpressure,cuts`` (the write right after each cut
       access)
   * - A2
     - The bound of 11 ``apb_clk`` cycles after ``rst_n`` falls did not hold
       when the request came late: after an APB reset, with ``rst_n``
       falling 0.8 ns after the first edge, the access completed 14.96
       cycles after the fall.
     - low
     - The bound is 11 cycles after the fall or 9 after the access starts,
       whichever is later.
     - interface
   * - A3
     - The bounds and the window counted from the ``rst_n`` pin, while the
       reset reaches the APB side's synchronizer up to one core period
       later (the constraints bound that path to one period). With 1 ns on
       that path and ``rst_n`` rising 0.7 to 0.9 ns before an APB edge, the
       access completed 13.01 to 13.05 cycles after the rise.
     - low
     - The interface says that the times count from the reset at the
       synchronizers, up to one core period after the pin.
     - interface
   * - A4
     - The bench test ``cuts`` still allowed three ``apb_clk`` cycles, so it
       passed the crossing without the clear as well, and the change had no
       test that could fail.
     - medium
     - The test allows two cycles. It fails on the RTL of release 1.5 and
       on the RTL with the first mend but without the clear (34 to 36 of
       400 cut accesses ended without ``apb_slverr``, at both grades) and
       passes with the clear.
     - bench run ``backpressure,cuts``
   * - A5
     - The window is two cycles at the synchronizers in a zero-delay model.
       In silicon the first stage's delay from its clear and the second
       stage's setup time widen it, by about 0.6 to 0.9 ns at the slow
       corner (estimated from the cell library, not timed).
     - low
     - The interface states the addition.
     - interface
   * - A6
     - The clear asserts at any moment, so the second stage alone
       synchronizes the fall of the first stage's output, and the crossing
       entry of the reset ports still said that both resets release through
       their own synchronizer, which the first stage no longer does.
     - low
     - The crossing reasons in the top's sign-off configuration say both.
     - sign-off crossings check (reasons only)

