Watzmann-SIC release 1.3 ECO plan
=================================

Release 1.3 adds ``STICKY.clip`` and revision 02 of ``ID`` (*Watzmann-SIC
interface*, section "Registers") to the routed release 1.2 top as a change
of the metal and via layers alone. Every gate and flip-flop of the change is
a spare cell of release 1.2, and no cell is added, moved, removed or
resized. This plan gives the cells, the nets they tap, the clocks and
resets, the timing and the way antennas are met. Its figures come from the
plan run of the ECO stage (``make eco-plan``): the stage's edits on the
release 1.2 final database, timed on placement estimates of every net.

The RTL
-------

Each bank registers a clip flag beside its sum register (E5). The flag is
the update decode of E4 (valid, operation ``UPDATE``) and the overflow of
either half of the saturating add, and is high for the one E5 cycle of a
clipping update. The top ORs the eight flags into ``STICKY.clip`` in the
same cycle, so a read decoded one cycle after E5 sees the bit. The path
from a bank's flag to the register block is one cycle long and crosses up
to 1.8 mm of die, which leaves more than 4 ns at the slow corner, so no
pipeline register is needed. An ID read flips read data bits 0 and 1.

Where the logic taps the design
-------------------------------

Synthesis keeps register names but not the names of the nets between
them, so the nets are found by function: ``scripts/eco_nets.py`` simulates
the routed netlist on random patterns (biased to register addresses and to
sums near the range's edges) and lists every net whose response equals a
role's function or its complement. The stage takes, for each role, the
candidate of the polarity it needs whose driver is nearest the spare
cluster and which has fewer than 8 loads (the kit's fanout limit). The
match only proposes a net; the equivalence check of the ECO netlist against
the resynthesized RTL proves it.

=======================  ==========================================================  ===============
role                     function                                                    used as
=======================  ==========================================================  ===============
bank valid, update       E4 register ``s4_valid``; ``s4_op`` decoded as ``UPDATE``   high
bank clip I, clip Q      the saturating add's select of one half: the overflow, or   low
                         the overflow or any operation but an update
access, read             register block state ``ACCESS``; neither write nor stale    high
hit_sticky               held address equals 0x014                                   high
id_read                  ``ACCESS``, read, not stale, address 0x000                  low
sticky_write             ``ACCESS``, write, not stale, address 0x014                 high, inverted
write data bit 3         held write data bit 3                                       high
=======================  ==========================================================  ===============

The clip taps sit on the one-cycle read-add-write loop. Each adds one
input of an a21oi_1 and its wire, at most 58 um from the spare (bank 4);
the nets chosen had 1 to 7 loads and have 2 to 8 now. On placement
estimates the loop's worst setup slack at the slow corner goes from
+1.12 ns to +1.05 ns, and +5.32 ns to +5.30 ns at the fast corner.

Spares
------

Each bank takes the cluster nearest its E4 valid register, the register
block the cluster nearest ``STICKY``, and the read data mux the cluster
nearest read data bit 3. The south row's two pairs meet in the cluster
nearest the middle of banks 5 and 6, whose buffer drives the run across the
bank block.

==================  =========================  ==========================================================
cluster             cells                      function
==================  =========================  ==========================================================
c09, c25, c43, c61  nand2, a21oi, dfrbp, inv   banks 0 to 3: update decode, clip term, flag, run driver
c06, c26, c44, c60  nand2, a21oi, dfrbp, inv   banks 4 to 7, the same
c25, c43, c26, c44  second nand2               OR of banks 0 and 1, 3 and 2, 4 and 5, 7 and 6
c36                 nor2, nand2                OR of the north pairs; OR of all eight
c34                 nor2, buf                  OR of the south pairs, and the run to c36
c36                 inv, nand2, a21oi, inv,    ``STICKY.clip``: clear term, set-wins next state, register
                    dfrbp
c33                 nand2, nand2, nor2, mux2   read data bit 3 of a ``STICKY`` read
c33, c36            xnor2, xnor2               read data bits 0 and 1 of an ``ID`` read
==================  =========================  ==========================================================

In all the change takes 51 spare cells from 11 of the 68 clusters, 9 of
them flip-flops. The longest
runs are the flags of banks 4, 7, 3 and 0 to their pair gates (874, 836,
792 and 728 um, each driven by an inv_2) and the south run from c34 to c36
(774 um, buf_2). The stage writes every connection with its span to
``reports/eco_edits.tsv`` and the cells by cluster to
``reports/eco_spares.tsv``.

Clocks and resets
-----------------

Each bank's flag is clocked by a leaf of that bank's gated clock, the one
nearest its cluster that drives fewer than 8 registers (most leaves hold 8),
and reset by the core reset net of the bank's E2 to E5 valid registers.
``STICKY.clip`` takes a leaf of the register block's core clock and the
reset net of ``STICKY``'s other bits. No new flop is on a scan chain: the
eight flags and ``STICKY.clip`` stay off the chains, and the scan check
lists each by name with its reason (eco/offchain_flops.tsv).

Timing
------

On placement estimates, at the slow corner (setup) and the fast corner
(hold):

=======================================  ========  ========
endpoint                                 setup     hold
=======================================  ========  ========
bank clip flags (through the adder)      +1.20 ns  +0.18 ns
``STICKY.clip``                          +4.34 ns  +0.25 ns
read data bits 0, 1, 3                   +2.22 ns  +0.37 ns
read-add-write loop                      +1.05 ns
=======================================  ========  ========

The longest run to the register block, from bank 4's flag through its
pair, the south OR and the buffer across the bank block to ``STICKY``,
arrives at 6.23 ns against a required time of 10.57 ns at the slow corner.
Routed and extracted figures are in the run record.

Nets and routes
---------------

The stage touches 144 nets: the 51 new ones, the existing nets that gain a
load (taps, clock leaves, resets, the read data registers' old next-state
nets) and the ties whose spare inputs move. Only those nets lose their
wires. A router that starts from the routed database also moves
neighbours to make way: a first trial of the stage moved 54 untouched nets,
some of them over the banks on TopMetal1. So every other routed net is held:
its wires go into a copy of the layout as special wiring, which the router
takes as fixed shapes (``scripts/def_held_nets.py``), the nets left are
routed there (``flow/sic_top_eco/route.tcl``), and their new wiring is
spliced back into the edited layout. Nets whose Metal1 or Metal2 wires lie
over a pin that the stage connects would shut that pin in, so those are
routed again too: 9 of them. The plan so counts 153 nets that may be
rerouted, and the ECO's goal is at most that.

Antennas are met without diodes. The longest runs end on gate inputs of
x1 cells, so on global routes the antenna repair may only add metal
bridges (``repair_antennas -jumper_only``), and the detailed router cures
what is left with bridges too. The route stage fails if the cell count
changes, or if a router marker on a routed net or an antenna violation is
left.
