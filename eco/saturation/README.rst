==================================
STAYLA-DSL Release 1.2.1 Change
==================================

1 Function
==========

Release 1.2.1 adds the saturation flag to release 1.2. STATUS[2]
(SATURATED) is set by the first update that clamps a channel sum or a weight
sum in any bank, and it is cleared by a write of STATUS with bit 2 set or by
a core reset. The revision field of ID becomes 0x02, so ID reads 0x44534C02.
The register, timing and reset rules are given in the STAYLA-DSL Interface
(sections 4.3, 4.4, 5.6 and 6) and the bank structure in the STAYLA-DSL
Specification (section 3.4).

Release 1.3 holds the patched RTL in ``rtl/`` and is laid out anew, so the
change is not built from the current tree. Its patches apply to the sources
of release 1.2, and its make targets run in a checkout of commit 5e77b52,
the last commit of release 1.2.1. The Interface sections cited here are
those of that commit.

Each bank collects its 16 channel overflow nets and its weight overflow in
five clamp registers, four nets a flop, followed by one inverted register.
This is the structure that the metal-only change builds from the spare
cells of the base layout (STAYLA-DSL Specification, section 9), so the patched
RTL describes the changed layout register for register.

2 Patches
=========

The files of release 1.2 stay as they are, and the change is kept as the two
patches listed below. Each is a unified diff for ``git apply`` or
``patch -p1`` from the root of the tree.

======================  ==========================================  ==============================================
Patch                   Files                                       Content
======================  ==========================================  ==============================================
``rtl.patch``           ``rtl/dsl_bank.sv``, ``rtl/dsl_xbar.sv``,   clamp registers of each bank, the flag and
                        ``rtl/dsl_csr.sv``, ``rtl/stayla_dsl.sv``   its clear, revision 0x02
``verification.patch``  ``model/stayla_model.py``,                  clamp masks and the flag in the model, their
                        ``tests/test_model.py``,                    tests, a clamp file for every testbench case,
                        ``tests/gen_cases.py``, ``tests/cases/``,   the ``saturation`` run, STATUS checks in the
                        ``tb/stayla_dsl_tb.sv``,                    testbench, the new ID in the register port
                        ``tests/unit/regport/tb_regport.sv``,       bench
                        ``design.json``
======================  ==========================================  ==============================================

3 Build
=======

``make eco-src`` copies every tracked file of the work tree into
``build/eco/src`` and applies both patches there. The target fails when a
patch does not apply. It stages a fresh copy at every call and rewrites only
the files of ``build/eco/src`` whose content differs, so the copy's own build
folder (``build/eco/src/build``) is redone only where its inputs changed.
The targets below build and check the change. Each one makes the copy first.

=====================  ===============================================================
Target                 Work
=====================  ===============================================================
``eco-src``            patched copy in ``build/eco/src``
``eco-test``           model tests, case check, bank and register port unit benches,
                       in the copy
``eco-function``       the design, bench, coverage and mutants groups in
                       the copy
``eco-synth``          synthesis and cell counts of the patched RTL, in the copy
``eco-synth-equiv``    equivalence of that netlist with the patched RTL
``eco-equiv``          equivalence of the routed netlist of the change,
                       ``build/flow/results/asap7/stayla_dsl/eco/6_final.v``,
                       with the patched RTL
=====================  ===============================================================

4 Layout change
===============

``eco.tcl`` changes the routed base layout of release 1.2
(``6_final.odb``) in the metal and via layers alone. It runs in the router
through the flow's loader and takes these steps.

1. Global routing is opened in incremental mode.
2. Each gate of the change is given to the free spare of its kind nearest to
   the centroid of the cells it joins: the overflow drivers of its quarter
   for a bank's first stage, the gates placed before it for the stages
   behind, and the status and address registers for the CSR. A spare is
   free while its data inputs sit on the tie nets of its group.
3. Each bank's clamp net runs about 135 to 265 um to the flag. A buffer of
   the clamp register's own group drives it, and further spare buffers are
   taken near equal steps of at most 70 um along the line.
4. Revision bits 0 and 1 trade their tie cells, which sets ID[7:0] to 0x02.
5. The wires of every net whose pins changed are removed, incremental
   global routing is closed, and detailed routing completes them.

The script lists every gate with its spare and place
(``eco_report.txt``), and the RTL register that each spare flop now holds
(``eco_registers.txt``). The spares keep their names in the layout, so the
equivalence check reads a copy of the routed netlist in which those flops
carry the RTL names.

The taps and the CSR nets were found by their function in the base netlist.
The overflow nets and the write gate enables keep names from synthesis, and
the CSR nets (the address decode, the finish terms and the status load) are
named in the script by their base names. A rebuilt base gives the same
names, because the base rebuilds to the same bytes. A base built in another
way must be searched again, and the equivalence check fails when a tap is
wrong.

The change uses the spares listed below.

=========  ==========  =========================================================
Kind       Count       Use
=========  ==========  =========================================================
OR4x1      33          four overflow nets a bank stage, four clamp nets and the
                       kept flag in the CSR
AND2x2     51          write enable with the OR of a quarter or the weight carry,
                       the inverted register's last input, the STATUS read
AND4x1     10          the inverted register's first four inputs, the STATUS
                       address and the clear
SDFHx1     49          five clamp registers and one inverted register a bank,
                       the flag
BUFx4f     29          repeaters on the clamp nets
OR5x1      1           five clamp nets in the CSR
NOR2x1     1           flag held unless cleared
OA21x2     1           flag input with the core reset
INVx2      1           flag for the STATUS read
OR2x2      1           STATUS bit 2 into the read data register
=========  ==========  =========================================================

5 Targets
=========

``make eco-layout`` builds the change on the base layout of this tree, with
the flow's final report and GDS merge as for the base, in
``build/flow/results/asap7/stayla_dsl/eco``. ``make eco-timing`` times it at
SS and FF as the base is timed, and reports the slack of every changed
endpoint and of the paths through the overflow taps. ``make eco-scripts``
runs the scan and four-state simulations on the changed netlist in the
patched copy, and the threshold, spare reach, clock slew and revision checks
on the changed layout. ``make eco-handoff`` builds and checks the hand-off
views of the changed layout in ``build/eco/handoff``, and ``make
eco-views`` copies them to ``eco/saturation/views``, where sign-off's
rebuilt check compares them. The LEF and the scan view equal those of
release 1.2, and the Liberty models and constraints are written again.
``make eco-signoff`` runs all of these and the sign-off of the change.

6 Sign-off
==========

The change is signed off with ``signoff/stayla_dsl_eco.toml``, which includes
the locked limits of the block. It is run from ``build/eco/src``, because
the files of ``design.json`` and the testbench's case files are read from
the working folder. The synthesized netlist is the copy's, and the layout is
``build/flow/results/asap7/stayla_dsl/eco`` of this tree. Its frozen table
compares that layout with the base layout
(``build/flow/results/asap7/stayla_dsl/base/6_final.def``). Cells, fill,
pins, pin order and outline must be those of the base. Signal wires reach M7
at most, so V0, the layers above M7 and the pad layer must not change at
all. The spares are cells of the base that keep their places, so nothing
is excepted.

The copy has no lock files beside it, so its own lock check has nothing to
compare. ``make eco-signoff`` therefore first runs the lock and rebuilt
groups of the base's configuration from this tree, which also checks that
the base's committed views still rebuild. ``make ci`` judges the lock in
the base's function target.

Run r20 signed the change off for the record with SIGNOFF PASS (29 checks
passed) from a clean checkout of commit 26b92d2, and wrote the figures in
``signoff.csv`` beside this file (Run r20: sign-off of release 1.2.1 for
record). That run and the release run r21 (release commit c41c24e,
SIGNOFF PASS with 30 checks passed and the record check equal to run r20)
judged the lock from the tree with a run of the lock group alone, which the
targets above replace.
