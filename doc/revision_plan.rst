Watzmann-SIC release 1.4 revision plan
======================================

Release 1.4 is a full-layer revision of the top, ``sic_top``. It carries
the function of release 1.3 (``STICKY.clip`` and revision 02 of ``ID``,
*Watzmann-SIC interface*, section "Registers") in its own RTL, bench and
model, and lays the top out again from synthesis on the release 1.2
floorplan. Release 1.3 added that function to the routed 1.2 top as a
metal-only change built from spare cells. Its nine new flip-flops were spare
flops without scan pins, so they sat on no scan chain. In 1.4 they are
ordinary registers of the RTL, and the flow swaps and stitches them like
every other register. The lane, ``sic_lane``, is not touched. Its 1.2
layout, abstract and timing views are built again from the same sources
and must come out byte for byte the same.

What chip integration sees
--------------------------

The chip holds the 1.3 top, so 1.4 keeps its interface. The die, the core
rows, every pin (shape, layer and place) and the TopMetal2 supply straps
with their TopVia2 vias stay as they are. We write them, with the places of
the lanes and banks, once from the 1.3 final layout into a committed DEF (``flow/sic_top/released_interface.def``,
made by ``make released-interface``). The floorplan places every signal pin
from that file instead of placing pins by region, and the power grid script
is the one of 1.2, on the same outline. Sign-off's frozen check compares
the 1.4 final layout against the same file, with pins and outline kept and
TopVia2 and TopMetal2 held. A copy of the file with one pin moved must fail
that check. The top's abstract therefore has the same pins, while its
obstructions below TopMetal2, its timing views, netlist and parasitics are
new. The port budgets of both levels and the lane budgets do not change,
but the top's mean register clock arrival comes from a new tree, so the chip
balances its clock to the 1.4 figures in the integration notes.

Scan
----

The flow swaps every flip-flop of the top for its scan twin after the
floorplan and stitches four chains by location after global placement. The
flops are sorted by x and cut into four groups of equal count, so chain
lengths differ by one at most. With the eight bank clip flags and
``STICKY.clip``, the top has 6,314 scan flops against 6,305 in 1.3, and each
chain grows by two or three. The chain order follows placement, which
changes everywhere, so a scan pattern set of 1.3 does not apply to 1.4. The
lane's eight chains are unchanged. No chain may end on the first stage of a
synchronizer or on an APB-clock flop, as in 1.2. The scan shift check runs
through all twelve chains on the routed netlists with the new lengths, and
the off-chain check now requires every clocked flop of the top on a chain.

Reset and clock gating of the new registers
-------------------------------------------

Each bank's clip flag sits in the bank's E5 stage with ``sum_write`` and
``sum_last``. It is clocked by the bank's gated clock and cleared by the
bank's asynchronous reset, like the rest of that stage. It is high for the
one E5 cycle of a clipping update. The bank's clock runs one more edge
after that cycle to lower it, because ``sum_write`` is high in the same
cycle and holds the bank's clock gate open. ``STICKY.clip`` is on the core clock in
the register block, cleared by the core reset and by a write of one to bit 3,
and a set in the same cycle as a clear wins. The reset check runs on the new
routed netlist with the nine flops named, and must see each of them known
after reset.

What a 1.3 part and a 1.4 part do differently
---------------------------------------------

In function, nothing. The mutant disagreement turned out to be a fault of
the sign-off check's own model (run record, section "Release 1.4"), so the
RTL is release 1.3's unchanged, and equivalence proves the 1.4 netlist
against it as it proved 1.3's ECO netlist. ``ID`` reads 0x5349_4302 on both,
so software cannot tell them apart. Test can: the chain lengths and orders
differ, and each part needs its own pattern set. Timing differs within the sign-off margins, since the top is
placed and routed again. Power and the idle ratio move with the new layout.

Checks for the revision
-----------------------

* SIGNOFF PASS for both levels, also with the release bars, with the
  resynthesized RTL as the top's netlist for equivalence.
* The frozen check against the released interface, and its moved-pin fault.
* Flat timing at three corners, the lane budgets in four contexts, skew and
  insertion, idle ratio, power and IR at typical and fast.
* Scan shift through twelve chains, the reset check, the sticky-clip unit
  check, the spare report (68 clusters, none used) and the comparison of the
  lane with the 1.3 build.
* Timing no worse than 30 ps below release 1.3 on the worst flat path and on
  each level's worst setup and hold.
