Watzmann-SIC interface
======================

Watzmann-SIC holds a residual window of 4,096 complex samples and applies
weighted soft replicas of unconverged packets to it. This document gives what
is seen at the ports and registers of ``sic_top`` and at the boundary of the
lane partition ``sic_lane``, with the outcome wherever two requests can meet
on one address or resource. The bench and the reference model are written
from it.

It describes release 1.4, whose RTL in rtl/ holds the function of release
1.3 (the clip flag ``STICKY.clip`` and revision 02 of ``ID``, added to
release 1.2) and is laid out again as a whole. For software nothing changed
from release 1.3.

Clocks and resets
-----------------

=============  =========  ======================================================
port           clock      use
=============  =========  ======================================================
``clk``        core_clk   8.68 ns (115.2 MHz), every register but the APB slave
``rst_n``      async      core domain reset, active low
``apb_clk``    apb_clk    20 ns (50 MHz), asynchronous to ``clk``
``apb_rst_n``  async      APB domain reset, active low
=============  =========  ======================================================

Both resets assert asynchronously and release through a two-flop synchronizer
on their own clock. In scan mode (``scan_mode`` high) the synchronizers pass
the port's reset straight through.

Reset of the core domain alone clears the scheduler, every job, every slot's
state (buffers invalid, parameters zero), the spreading codes, the stream
engines, ``DONE``, ``CONTROL`` and every update in flight. The contents of
the residual banks and the symbol stores are kept but are not defined for a
slot or a window until they are written again. While the core domain is in
reset, ``seg_in_ready``, ``desc_ready``, ``llr_ready`` and ``res_req_ready``
are low and ``seg_out_valid`` and ``res_rsp_valid`` are low.

An APB access counts as started at the ``apb_clk`` edge at which the APB
side raises its request to the core: two cycles after the setup phase, one
more for an access right after another, two more after an access that a
long core reset ended, and four more after an APB reset. An access that
starts while the core domain is in reset completes with ``apb_slverr`` and
has no effect, also when the core domain leaves reset before the access
completes. The APB side learns of the core reset through a two-stage
synchronizer on ``apb_clk``, so an access that starts within two ``apb_clk``
cycles before ``rst_n`` rises may either be served normally or complete with
``apb_slverr`` and no effect. An access that a core reset interrupts
completes with ``apb_slverr`` and read data 0, and a write may or may not
have taken effect. It completes at most 13 ``apb_clk`` cycles after
``rst_n`` rises and, while ``rst_n`` stays low, at most 11 cycles after it
falls or 9 after the access starts, whichever is later. The reset also
clears the first stage of the APB side's acknowledge synchronizer at once,
which leaves one window: a core reset that asserts less than two ``apb_clk``
cycles before the edge at which the access completes (one before
``apb_ready`` rises and the one in which it is high) can leave the access
with the response that the core gave before the reset. A read then returns
the value that the register held, and a write has taken effect but may have
been cleared by the reset. The access after it is not disturbed. These times
count from the reset at the synchronizers, which is up to one core period
after the ``rst_n`` pin. The window also holds the first stage's delay from
its clear and the second stage's setup time, estimated at 0.6 to 0.9 ns at
the slow corner from the cell library and not timed.

Reset of the APB domain alone leaves the core domain running. ``apb_ready``
is low while ``apb_rst_n`` is asserted and for the two ``apb_clk`` cycles of
its synchronizer. An access in flight when ``apb_rst_n`` asserts takes effect
exactly once with its own address and data, or not at all.

No core port's ready rises in the first cycle after release. A descriptor
or an LLR header that is offered across the rise of ``rst_n`` is taken 4 core
cycles after ``rst_n`` rises, two cycles for the synchronizer and two for the
port's check.

Sample format and window addressing
-----------------------------------

A sample is a 32-bit word ``{I[15:0], Q[15:0]}`` with I in bits 31:16, both
two's complement. Sample ``n`` (0 to 4,095) of the window lives in bank
``n[2:0]`` at row ``n[11:3]``. A 64-bit beat on the segment and residual
ports carries two samples of one row: bits 31:0 hold sample ``2k`` and bits
63:32 hold sample ``2k+1``, where ``k`` is the beat number.

Sample numbers in descriptors and jobs are absolute 20-bit counts that wrap
at 2\ :sup:`20`. The window of a job covers sample numbers ``W`` to
``W+4095``, where ``W`` is the job's window base. Differences of sample
numbers are taken modulo 2\ :sup:`20` as signed values.

Top-level ports
---------------

Every port is registered at its pin. Valid/ready pairs follow the usual rule:
a word moves in a cycle in which both are high, valid never waits for ready,
and data is held while valid is high and ready is low.

==========================  ===  =====  ==========================================
port                        dir  width  meaning
==========================  ===  =====  ==========================================
``seg_in_valid``            in   1      segment beat offered
``seg_in_ready``            out  1      high while a window load is enabled
``seg_in_data``             in   64     two samples, beat ``k`` holds ``2k``, ``2k+1``
``seg_in_last``             in   1      last beat of the window (beat 2,047)
``seg_out_valid``           out  1      unload beat offered
``seg_out_ready``           in   1      memory controller takes the beat
``seg_out_data``            out  64     two samples, in beat order 0 to 2,047
``seg_out_last``            out  1      high on beat 2,047
``desc_valid``              in   1      descriptor offered
``desc_ready``              out  1      descriptor taken
``desc_data``               in   64     descriptor, see below
``llr_valid``               in   1      LLR word offered
``llr_ready``               out  1      LLR word taken
``llr_data``                in   32     header or four LLRs
``llr_last``                in   1      last word of an LLR transfer
``res_req_valid``           in   1      residual read request
``res_req_ready``           out  1      request taken
``res_req_addr``            in   11     beat number ``k``
``res_rsp_valid``           out  1      residual beat offered
``res_rsp_ready``           in   1      despreader takes the beat
``res_rsp_data``            out  64     samples ``2k`` and ``2k+1``
``apb_*``                   --   --     AMBA APB slave on ``apb_clk``, 12-bit address
``scan_en``                 in   1      scan shift enable
``scan_mode``               in   1      test mode: clock gates open, resets from port
``scan_in``, ``scan_out``   --   12     chains 0 to 3 in the top, 4+2l and 5+2l in lane l
==========================  ===  =====  ==========================================

Responses on ``res_rsp`` come in request order. ``seg_out_data`` and
``res_rsp_data`` are the window's values after every update that reached the
bank ahead of the read, as stated under Ordering.

Descriptor word
---------------

A descriptor sets the parameters of the next replica of one slot of one lane.

=======  ===========  ===============================================================
bits     field        meaning
=======  ===========  ===============================================================
63:62    lane         lane 0 to 3
61:57    slot         slot 0 to ``DESC_ENTRIES``-1
56:37    start        sample number of the packet's first sample
36:25    freq         carrier phase step per sample, signed, in 2\ :sup:`-16` cycles
24:15    phase        carrier phase at the first sample, in 2\ :sup:`-10` cycles
14:7     amplitude    unsigned
6:1      weight       unsigned LLR weight, 32 is unity
0        --           ignored
=======  ===========  ===============================================================

A descriptor whose slot is ``DESC_ENTRIES`` or more is taken and dropped, and
sets ``STICKY.desc_error``.

LLR transfers
-------------

An LLR transfer is a header word followed by data words. ``llr_last`` marks
the last word of the transfer. A header with ``llr_last`` high is a transfer
with no data words.

Header word:

=======  ===========  ===============================================================
bits     field        meaning
=======  ===========  ===============================================================
31:30    lane         lane 0 to 3
29:25    slot         slot
24:20    first        first word number in the slot's new buffer (four symbols a word)
19       complete     this transfer completes the new buffer
18:0     --           ignored
=======  ===========  ===============================================================

Data word ``j`` of the transfer holds the LLRs of symbols ``4(first+j)`` to
``4(first+j)+3``, the lowest symbol in bits 7:0. Each LLR is two's complement.
A slot owns ``SLOT_WORDS = floor(256 / DESC_ENTRIES)`` words per buffer (18
words, 72 symbols, at ``DESC_ENTRIES`` = 14). Words beyond that are dropped.
A transfer whose header names a slot of ``DESC_ENTRIES`` or more is taken
and dropped whole.

When a completing transfer ends, the buffer's length becomes the word number
after its last data word (``first`` for a transfer with no data), limited to
``SLOT_WORDS``. A packet whose symbol count is not a multiple of four is
padded with zero LLRs, which give zero symbols.

The port takes data words at one a cycle. A header takes three cycles, since
its slot is checked before ``llr_ready`` rises. The port is shared by every
lane and slot, so a held header holds every transfer behind it. The
controller must therefore not send LLRs for a slot whose new buffer is
complete or in use until it has written the jobs that commit that buffer.

Soft symbol mapping
-------------------

Each LLR ``x`` is mapped with the weight ``w`` of the slot's new parameter set
when the word is written:

``m = min(|x|, 127)``, ``T(m) = floor(127 tanh(m / 32) + 0.5)``,
``s = sign(x) * min(127, floor(T(m) * w / 32))``.

The soft symbol ``s`` is stored as 8 bits, two's complement.

Slot state and parameter sets
-----------------------------

Each slot has two symbol buffers (buffer ``b`` in lane SRAM ``b``) and two
parameter sets. The *current* buffer holds the replica that is now subtracted
from the residual and the *new* buffer receives LLRs. The *new* parameter set
is the one that descriptors write and that LLR mapping and subtract passes
use. The *current* set is the one that add-back passes use.

The new buffer is in one of four states:

==========  ===============================================================
state       meaning
==========  ===============================================================
empty       after reset, a commit or an accepted descriptor
filling     an LLR transfer has been taken, none has completed the buffer
complete    a completing transfer has ended
in use      a subtract pass of the buffer has started, not yet committed
==========  ===============================================================

A descriptor is held (``desc_ready`` low while it is offered) while its slot
has a job queued, running or unfinished, or its new buffer is in use. Once
taken, it writes the slot's new parameter set and empties the new buffer. The
port takes at most one descriptor in five cycles, and the next one four
cycles after a descriptor that is dropped.

A descriptor taken during an LLR transfer of its slot falls between the
transfer's words as they came at the pins. An LLR word taken in the same
cycle as the descriptor goes before it, with the old weight. The words taken
before the descriptor stay in the buffer with the old weight and count
toward the length that the completing transfer sets. Words taken after it
are written into the emptied buffer with the new weight, and a completing
transfer still completes the buffer. ``llr_ready`` is low for the one cycle
after such a descriptor.

An LLR header is held while its slot's new buffer is complete or in use. A
transfer is taken whatever jobs are queued for the slot, so a subtract job can
be written before its LLRs arrive.

A finished subtract job with the last-window flag commits the slot: the new
buffer becomes the current one and is marked valid, the new parameter set is
copied into the current set, and the other buffer becomes the new one, empty.
The new parameter set is kept, so LLRs of the packet's next decode are mapped
with the same weight.

Jobs and the scheduler
----------------------

A job is written to the ``JOB`` register. Each lane queues up to four jobs and
runs one pass at a time. A job is *eligible* when no older job of the same
slot is queued, running or unfinished, and, for a subtract, the slot's new
buffer is complete or in use. The lane starts the oldest eligible add-back
job, and otherwise the oldest eligible subtract. So add-back goes ahead of
subtract only between different slots, and a subtract that waits for its LLRs
lets other slots' jobs pass.

A pass reads the current buffer (add-back) or the new buffer (subtract) with
the matching parameter set. Its parameters are latched when it starts. A job
finishes when its last update has been written to the bank. A pass with no
updates (an add-back of a slot whose current buffer is not valid, a buffer of
length zero, or a packet with no sample in the window) finishes without
changing the residual.

Jobs of a lane finish in the order their passes started, which is not
always the order in which they were written. A last-window subtract commits
its slot when it finishes, also when its pass was empty.

The ``DONE`` bit of a slot is set when any job of that slot finishes.

The controller takes a packet's descriptor before its LLRs and its subtract
jobs, and offers no descriptor for the slot between those LLRs and the
first subtract. A subtract written while its slot's descriptor is still
held keeps that descriptor held, so the two would wait for each other.

Replica samples
---------------

For a pass with window base ``W`` over a slot with parameters ``start``,
``freq``, ``phase``, ``amplitude`` and a buffer of ``L`` symbols, the packet
covers ``N = 512 L`` samples. Window sample ``i`` (0 to 4,095) is packet
sample ``n = i + (W - start)``. The pass updates every ``i`` with
``0 <= n < N``, once each, in increasing order of ``i``.

Chip ``c`` of the packet (0 to ``256 L - 1``) is ``d(c) = s(c >> 8)`` when
bit ``c mod 256`` of the lane's code is 0 and ``-s(c >> 8)`` when it is 1.
``d(c) = 0`` outside the packet. The shaped value is

* ``y(2c) = 64 d(c)``,
* ``y(2c+1) = 41 (d(c) + d(c+1)) - 9 (d(c-1) + d(c+2))``.

The carrier phase is ``p(n) = (phase * 64 + freq * n) mod 65536`` and the
table index is ``t = p(n) >> 8``. With ``C(t) = floor(511 cos(2 pi t / 256) + 0.5)``
and ``S(t) = floor(511 sin(2 pi t / 256) + 0.5)``:

* ``q = floor(y(n) * amplitude / 64)``,
* ``I = clamp(floor(q * C(t) / 512))``, ``Q = clamp(floor(q * S(t) / 512))``,

where ``clamp`` limits to -32,767 to +32,767. An add-back adds ``(I, Q)`` to
window sample ``i`` and a subtract adds ``(-I, -Q)``. The bank adds I and Q
each with saturation to -32,768 to +32,767.

Ordering
--------

=================================================  =======================================================
requests that meet                                 outcome
=================================================  =======================================================
updates of one sample from several lanes           applied in their order of arrival at the bank request
                                                   register, each seeing the one before; with saturation
                                                   the result depends on that order, which is otherwise free
updates of one sample from one lane                applied in issue order
add-back and subtract of one slot                  run in the order written
jobs of different slots in one lane                eligible add-back first, then oldest subtract
residual read against add-back                     a read is taken only in an open read pass, after every
                                                   add-back queued before the pass opened has finished
residual read against later jobs                   free: a read of an open pass may see a later job's
                                                   updates or not
segment load against updates                       applied in arrival order at the bank; a load during
                                                   passes is not expected and its result is free
residual read or unload during a load              each sample read returns its value from before or
                                                   after its load beat. The load, unload and residual
                                                   engines take the stream beat register in turn, so a
                                                   read can wait behind load beats
unload against jobs                                the unload starts only when every job has finished
``CONTROL`` write of load 1 against a load's end   changes nothing when the core decodes it by the cycle
                                                   after the beat with ``seg_in_last`` is taken, so
                                                   ``CONTROL.load`` clears. A later write enables a new
                                                   load from beat 0. Software that wants the next load
                                                   writes load 1 once ``CONTROL.load`` reads 0
stream beat against lanes for one bank             lanes win; a beat that has waited 8 cycles wins its two
                                                   banks in the next cycle
descriptor or LLR header for a busy slot           held, as under Slot state
job write to a full queue                          ``apb_slverr``, no effect
=================================================  =======================================================

Stream engines
--------------

Load. Writing ``CONTROL.load`` to 1 enables the load engine. It takes beats on
``seg_in`` into samples ``2k`` and ``2k+1`` with ``k`` counting from 0. The
beat with ``seg_in_last`` ends the load and clears ``CONTROL.load``. If
``seg_in_last`` comes on another beat than 2,047, or beat 2,047 comes without
it, ``STICKY.seg_error`` is set and the load still ends on the beat that has
``seg_in_last``, with the count wrapping at 2,048. Writing ``CONTROL.load``
0 during a load ends the load, and the next load starts again at beat 0.
Writing it 1 during a load changes nothing.

Unload. Writing 1 to ``CONTROL.unload`` requests an unload. It starts once no
job is queued, running or unfinished, and sends beats 0 to 2,047 on
``seg_out`` with ``seg_out_last`` on beat 2,047, then clears
``CONTROL.unload``. Writing 0 cancels an unload that has not started. A write
while it runs is ignored.

Jobs run against whatever the window holds. The controller writes a
window's jobs after its load has ended and requests the unload after the
last of them. For a job that runs during a load or an unload, the values
that the job and the engine leave are free. Both still complete, and the
unload sends all 2,048 beats.

Read pass. Writing 1 to ``CONTROL.read_open`` opens a read pass: every
add-back job queued, running or unfinished at that write is marked, and
residual requests are held until every marked job has finished. A marked
add-back that waits behind a subtract of its own slot, which in turn waits
for its LLRs, holds the reads until those LLRs arrive. Then requests are
taken until ``CONTROL.read_open`` is written 0. Requests of an
open pass are taken at up to one a cycle. Writing 1 to an open pass changes
nothing, so it marks no further jobs.

Stream beats use the banks only when no lane wants them, so they slow the
lanes only in the cycle after a beat has waited 8 cycles.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of write-only fields
return 0. A write to a read-only register (``ID``, ``CONFIG``, ``STATUS``,
``BUSY``, ``READY``) completes without ``apb_slverr`` and changes nothing.
An access to an address not listed completes with ``apb_slverr``; a read
then returns 0.

================  =======  ===  ===========================================================================
address           name     acc  fields
================  =======  ===  ===========================================================================
0x000             ID       RO   0x5349_4302 (revision 02; release 1.2 reads 0x5349_4301)
0x004             CONFIG   RO   [4:0] ``DESC_ENTRIES``, [12:8] ``SLOT_WORDS`` (0 for 32), [17:16] lanes-1
0x008             CONTROL  RW   [0] load, [1] unload, [2] read_open; load and unload clear themselves
0x00C             STATUS   RO   see below
0x010             JOB      WO   [1:0] lane, [6:2] slot, [7] subtract, [8] last window, [28:9] window base
0x014             STICKY   W1C  [0] desc_error, [1] seg_error, [2] job_error, [3] clip
0x040 + 4l        DONE     W1C  bit ``s``: a job of slot ``s`` of lane ``l`` finished
0x060 + 4l        BUSY     RO   bit ``s``: slot ``s`` of lane ``l`` has a job queued, running or unfinished
0x080 + 4l        READY    RO   bit ``s``: the new buffer of slot ``s`` of lane ``l`` is complete
0x100 + 32l + 4k  CODE     WO   chips ``32k`` to ``32k+31`` of lane ``l``'s code, chip ``32k`` in bit 0
================  =======  ===  ===========================================================================

STATUS fields: [2:0], [5:3], [8:6], [11:9] number of jobs of lanes 0 to 3
waiting to start (0 to 4); [12] idle (no job queued, running or unfinished in any lane);
[13] read pass open and taking requests; [14] read pass waiting for marked
add-backs; [15] unload running; [16] load enabled. While a requested unload
waits for jobs, bit 15 is 0 and ``CONTROL.unload`` reads 1.

A ``JOB`` write to a lane with four jobs waiting to start, or with a slot of
``DESC_ENTRIES`` or more, completes with ``apb_slverr``, sets
``STICKY.job_error`` and has no effect. The last-window flag of an add-back
is ignored.

Every ``CONTROL`` write sets load, unload and read_open together. To change
read_open alone, software writes ``CONTROL`` outside a load, with load 0
and with unload as it is to stay. A 1 written to unload after an unload has
ended requests another unload.

A ``CODE`` write for a lane while one of its passes runs is not expected.
Which chips that pass then uses is free.

Every ``STICKY`` bit is write-1-to-clear: a write clears the bits where its
data has a 1 and leaves the others. A set wins over a clear in the same
cycle. A core reset clears every bit, and an APB reset alone leaves them.

``STICKY.clip`` is set by an update, add-back or subtract, in any bank whose
I or Q sum left the range -32,768 to +32,767 and was clipped to it (see
Replica samples). Segment loads and residual or unload reads never set it,
whatever values they carry, and neither does an update whose exact sum is
+32,767 (0x7FFF) or -32,768 (0x8000).

Its latency counts core cycles from the update's E5 cycle, the cycle in which
the update's result stands in the bank's sum register (E4 and E5 as in the
bank pipeline of *Watzmann-SIC specification*, section "Bank pipeline"; E6,
the bank write, is the cycle after E5). The register block decodes each
APB access in one core cycle, the cycle after the one in which it first sees
the synchronized request, and takes a read's data and performs a write's
effect in that cycle. With the clipping update's E5 cycle as cycle ``n``:

* a ``STICKY`` read decoded in cycle ``n+1`` or later returns bit 3 as 1,
  unless a clear decoded between ``n+1`` and the read has cleared it since;
  one decoded in cycle ``n`` or earlier does not see this update;
* a clear of bit 3 decoded in cycle ``n`` or earlier leaves the bit set from
  cycle ``n+1`` (in cycle ``n`` the set wins); one decoded in cycle ``n+1``
  or later clears it.

So the bit is set one cycle after E5, in the update's bank write cycle, and
two cycles before a job whose last update clipped finishes: a read that
starts after the ``DONE`` bit of a job is seen returns 1 if any update of
that job clipped since the last clear. Seen from the APB side the decode
cycle is not fixed, since the request crosses a synchronizer: a read or a
clear whose access, from the setup phase to ``apb_ready``, overlaps cycles
``n`` or ``n+1`` of a clipping update may show either outcome for that
update, a read returning 0 or 1 and a clear leaving the bit 0 or 1. Every
other outcome is as listed above.

A decode sees each of the bits below set at most three core cycles after its
event, and never before it.

=====================  =================================================
bit                    event
=====================  =================================================
``READY``              the last word of the completing transfer is taken
``DONE``               the job finishes
``STICKY.desc_error``  the descriptor is taken
``STICKY.seg_error``   the beat is taken
``STICKY.job_error``   the refused write is decoded
=====================  =================================================

Lane partition boundary
-----------------------

``sic_lane`` is hardened once and placed four times. Its ports face the banks
on its south edge. Every input is registered at the lane's edge and every
output comes from a register. The top sends each command once, as a one-cycle
pulse, and the lane acts on it without a handshake. The lane's clock is gated
in the top and runs whenever a command, an update or a credit for it is in
flight.

=====================  ===  =====  =============================================================
port                   dir  width  meaning
=====================  ===  =====  =============================================================
``clk``, ``rst_n``     in   1      gated core clock, synchronized core reset
``scan_en``            in   1      scan shift enable
``scan_in``            in   2      scan chain inputs
``scan_out``           out  2      scan chain outputs
``desc_wvalid``        in   1      write the new parameter set of ``desc_wslot``
``desc_wslot``         in   5      slot
``desc_wparams``       in   56     descriptor bits 56:1 (start to weight)
``llr_wvalid``         in   1      write one word of LLRs, mapped to symbols
``llr_wlen``           in   1      set the buffer's length to ``llr_wword + llr_wvalid``
``llr_wslot``          in   5      slot
``llr_wbuf``           in   1      buffer (lane SRAM)
``llr_wword``          in   5      word within the slot's buffer
``llr_wdata``          in   32     four LLRs
``job_valid``          in   1      start a pass
``job_slot``           in   5      slot
``job_buf``            in   1      buffer to read
``job_sub``            in   1      subtract (new parameter set, negated output)
``job_use``            in   1      buffer holds a valid replica; 0 gives an empty pass
``job_window``         in   20     window base ``W``
``pass_end``           out  1      pulse: the pass has issued its last update, or was empty
``pass_empty``         out  1      with ``pass_end``: the pass issued no update
``commit_valid``       in   1      copy the new parameter set of ``commit_slot`` into the current
``commit_slot``        in   5      slot
``cfg_valid``          in   1      write a code word
``cfg_addr``           in   3      code word ``k``
``cfg_data``           in   32     chips ``32k`` to ``32k+31``
``upd_valid``          out  1      replica sample
``upd_index``          out  12     window sample ``i``
``upd_i``, ``upd_q``   out  16     signed update, already negated for a subtract
``upd_last``           out  1      last update of the pass
``upd_credit``         in   1      one lane queue entry freed
=====================  ===  =====  =============================================================

The lane starts with six credits, spends one for each update and regains one
for each ``upd_credit`` pulse. The top sends ``job_valid`` only when the lane
has no pass running, that is after the ``pass_end`` of the previous job. A
pass reads the parameter set and length that were written before its
``job_valid``. A symbol write and a pass read of the same lane SRAM in one
cycle are both served; the pass read waits.

Latency
-------

From the lane's output register to the bank write is six cycles without
contention: lane queue, bank request register, macro read, read data
register, sum register and bank write.

The other figures below also hold without contention, that is with no
other lane or stream beat wanting the same banks, and with no earlier
response on ``res_rsp_valid`` or in the port's response buffer when the
response arrives. LLR words written into the lane SRAM that a starting pass
reads are contention too, and each one delays that pass's first update by up
to a cycle. Contention only adds to them, and the testbench checks each of
them exactly in runs built for it.

A figure of k cycles runs from the cycle of the event on the left to the
cycle of the event on the right. A transfer counts in the cycle in which its
valid and ready are both high. In "first update" and "last update", an
update is counted at the lane's output register.

=======================================================  ======  ===========================
from                                                     cycles  to
=======================================================  ======  ===========================
residual request taken                                   7       ``res_rsp_valid``
last LLR word of a subtract that waits only for it       4       the subtract's ``job_valid``
``job_valid`` of a pass from its packet's first sample   23      first update, then one a cycle
bank write of a job's last update                        2       the job finishes
finish of the older job of the same slot                 2       the next job's ``job_valid``
finish of the job that a read pass waits for             2       next request taken by the pass
=======================================================  ======  ===========================
