==================================================
Run r19: release 1.2.1 in the metal layers, try 1
==================================================

1 What was run
==============

The change of release 1.2.1 (STATUS.SATURATED and ID revision 0x02) was
built on the routed base layout of release 1.2, which the record run r17
built from commit fd39d94 (its DEF equal byte for byte to run r16's build
i). ``make eco-layout`` ran the change script ``eco/saturation/eco.tcl`` on
that database with eight threads, then the flow's final report and GDS
merge. ``make eco-equiv``, ``make eco-timing`` and ``make eco-scripts``
followed, and sign-off's groups were run on it one set at a time with
``--only`` from the patched copy. No whole sign-off of the change has been
run. This is the first of the three tries that the change is allowed.

The script took 20 s, of which detailed routing 6 s.

The base that the change reads was built in the change's own tree. Its
layout sources are those of the release commit of release 1.2, because the
change adds files under ``eco/`` and ``tools/eco*.mk`` alone, which the view
date ignores, and its GDS gave the release sum of release 1.2
(``8140fc5796b875876af934075d5233f6c4f135f866fa1f9331edb9a85224dbf3``). That
tree's base was copied from run r17's build and redone by make where its
inputs changed, so this is not yet the clean-checkout rebuild that the
release run of the change will make. The same
change run with six threads gave the same DEF byte for byte.

2 Spares and nets
=================

The change took 177 spares, all within their groups' places, as listed
below. A gate's spare lay 0.3 to 26.4 um from its aim, and a repeater's up
to 38.0 um.

==========  =====  ==============================================================
Kind        Used   Where
==========  =====  ==============================================================
OR4x1       33     four in each bank's groups, one in the first csr group
AND2x2      51     six in each bank's groups, two csr, one ingress
AND4x1      10     one in each bank's groups, one csr, one lanes
SDFHx1      49     six in each bank's groups, one csr
BUFx4f      29     each bank's own group first, then banks on the way, lanes
                   and readout groups
OR5x1       1      csr
NOR2x1      1      csr
OA21x2      1      csr
INVx2       1      csr
OR2x2       1      csr
==========  =====  ==============================================================

Each bank's clamp net runs from its inverted clamp register to the flag in
the first csr group, 135 to 265 um, and took two to five repeaters at steps
of at most 70 um. The script changed the pins of 426 nets, incremental
global routing rerouted 406 of them (11,293 um), and detailed routing ended
with 0 violations after six passes. Sign-off's frozen check counts 469 nets
with changed wires, because detailed routing moved some wires of nets next
to the new ones.

3 Taps found by function
========================

The overflow nets and the bank write enables keep names from the base
synthesis. The CSR terms that the change reads were found by simulating the
base netlist with 4,096 random vectors and comparing every net with the
wanted function of the address, access and finish registers. Nets equal to
``access_addr[11:4] == 0``, ``finish``, ``finish & access_write``,
``finish & ~access_write``, ``access_addr[0]``, ``access_wdata[2]`` and the
synchronized core reset exist, and ``access_addr == 1`` does not, so one
``AND4x1`` builds the address decode. The script names these nets, and the
equivalence check of section 4 proves that they carry what the change
assumes.

4 Equivalence
=============

``make eco-equiv`` proves the routed netlist in two steps. The patched
copy's synthesized netlist is proved equal to the patched RTL
(EQUIVALENT), and the routed netlist of the change equal to that netlist
(EQUIVALENT, mode replace, scan held off). Sign-off's equiv group passed 6
of 6 items.

Before that, the routed netlist was compared with the patched RTL in one
step, and three runs ended INCONCLUSIVE (exit 2). With the hints of the
patched synthesis, 1,992 points differed with registers paired by name or
behaviour. With the hints of the base synthesis, which made the layout,
1,994 points differed and the 49 new registers had no partner: their
spares are named ``spare_*`` and sit among 131 unused spare flops that hold
0. With the 49 spare flops carrying their RTL names in the copy that
eqcheck reads (``eco/name_registers.py``, from the list that the change
script writes) and the base hints, 16 points of the readout FIFO still
differed. The same renamed copy passed the gate-to-gate step above, and the
one-step comparison with the patched RTL passed too when given the hints of
both syntheses.

5 Timing
========

The routed timing of the change equals the base's at every worst endpoint
to 0.1 ps. The worst paths of release 1.2 did not move.

===================================  ============  ============
Figure (ps)                          Base (r17)    Change
===================================  ============  ============
Setup at SS, worst endpoint          +19.5         +19.5
Hold at SS / FF, worst endpoint      +25.2 / +7.2  +25.2 / +7.2
Worst setup through the taps, SS     +52.9         +51.0
Changed endpoints, setup SS / FF     n/a           +83.4 / +347.3
Changed endpoints, hold SS / FF      n/a           +57.6 / +28.7
===================================  ============  ============

The worst setup path through the taps is ``bank_slice[6]``'s
``write_word[217]`` at +51.0 ps, and bank 1's ``write_word[147]`` at +51.4 ps
after +52.9 ps on the base, so the tap loads cost up to 2.1 ps. The worst
changed endpoint at SS is the clamp register of channels 12 to 15 in bank
4 (``spare_bank4_3_sdfhx1_20``, +83.4 ps). The worst hold of a changed
endpoint is the flag itself (``spare_csr_0_sdfhx1_19``, +28.7 ps at FF), on
the path from the core reset synchronizer. Sign-off's slack group passed 42
of 42 items and its electrical group 13 of 13.

6 Checks
========

The results of the checks run on the change are listed below.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
``eco-test``                               model 57 passed, cases, unit benches pass
``eco-function`` (design, bench,           PASS; mutants 30 of 30 after the weight
coverage, mutants)                         clamp in bank 7 was added (below)
``eco-equiv``                              EQUIVALENT, both steps
scan shift on the changed netlist          all 16 chains PASS
scan capture on the changed netlist        PASS, 4 patterns, 0 mismatches
four-state, patched RTL and synthesis      PASS; ID 0x44534C02 and STATUS read after
                                           reset, bit 2 known and low
SLVT share, spare reach                    PASS (12.7%; every group holds 14 kinds)
clock slew, SS and FF, both modes          PASS at 80 ps
revision cells                             0x02, one tie cell behind each buffer
sign-off size, placement, structure        PASS 2 of 2, 4 of 4, 7 of 7
sign-off frozen                            PASS 11 of 11 (second table, below)
sign-off equiv, rtl                        PASS 6 of 6, 7 of 7
sign-off crossings, grid, macros           PASS 7 of 7, 7 of 7, 11 of 11
sign-off lvs, power                        PASS 7 of 7, 4 of 4
sign-off parasitics, corners               PASS 3 of 3, 11 of 11
sign-off slack, electrical                 PASS 42 of 42, 13 of 13
=========================================  ==========================================

The clock trees are those of the base: ``clk_core`` 460.7 to 491.5 ps
(skew 30.8 ps) at SS and 274.2 to 311.6 ps (skew 37.4 ps) at FF, with the
SRAM clocks 30.0 to 74.9 ps and 12.1 to 44.0 ps early, as ``make
layout-clocks`` reads them on the changed layout.

The revision check first failed on the changed layout: it took each bit's
value from the tie cell inside the bit's own module, so it read 0x01 and
found the tie nets of bits 0 and 1 joined to the other bit's buffer. It now
follows each buffer's input to the tie cell that drives it, reads 0x02 on
the change and 0x01 on the base, and still fails on a wrong expectation. The
spare reach check counts every spare, the used ones too, so it says nothing
about what a second change could still find.

The first function run left one mutant alive, as release 1.2 does: bit 21
of bank 7's weight sum held at 0. The ``saturation`` case clamped the weight
sum in bank 0 alone. A second weight tile now clamps it in bank 7 through a
camera moved to cell 511, after a STATUS clear, and the mutant check then
caught 30 of 30 (the run of mutant 28 reads "STATUS.SATURATED reads 0, the
model gives 1"). The saturation run grew from 144,133 to 279,317 cycles.
The weight clamps of banks 1 to 6 are still not exercised.

The four-state test gained the STATUS read for this release. With the
flag's reset taken out of the copy's RTL it failed with "STATUS reads
0000000X after reset", and it passes on the patched RTL.

The first frozen table let every metal and via layer change and excepted
``spare*``. Its ``layers`` key names the layers that must stay unchanged,
so every routing layer failed. With ``layers`` set to V0, the layers above
M7 and the pad layer, base_layers, pins, pin order and outline passed with
0 changes (0 cells added, removed, resized or moved), and the ``listed``
item failed, because the exception matched no change. With the exception
removed, frozen passed 11 of 11: 0 cells added, removed, resized or moved,
469 nets rerouted, and V0, V7 to V9, M8, M9 and the pad layer unchanged.

7 Not done
==========

- The whole sign-off of the change (``make eco-signoff`` with ``--record``
  and then ``--release`` from clean checkouts) has not been run.
- The hand-off views were built once (``make eco-handoff``, the model check
  within 3.0 ps of flat timing at every data port) and committed under
  ``eco/saturation/views``. The LEF and the scan view equal release 1.2's
  byte for byte. The build's GDS, netlist and SPEF gave the sums below, which
  no release run has repeated yet.

  .. code-block:: text

     stayla_dsl.gds        213284444  464bea07896bc20e05249ec2f32857adfe38a4a3c443f941b8b1f1f3be3ff68a
     stayla_dsl.v           38184504  951b7e5c1e9db65668438d58eb05f70153f45f1c9ec1c9c7acd7f10ab73f96d9
     stayla_dsl.spef       241176502  1b7f625b60ae216840e460658324cf4896a4adcda3e720f3ea16121d426327ec
- The gatesim, drc, routing, ir, clocks, sdc, constrained and exceptions
  groups of sign-off have not judged the changed layout. The run of the last
  six was stopped after lvs (7 of 7) and power (4 of 4) had passed, to leave
  the machine to the release run of release 1.2.
