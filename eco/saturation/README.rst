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
``eco-function``       sign-off lock from this tree, then the design, bench,
                       coverage and mutants groups in the copy
``eco-synth``          synthesis and cell counts of the patched RTL, in the copy
``eco-synth-equiv``    equivalence of that netlist with the patched RTL
``eco-equiv``          equivalence of the routed netlist of the change,
                       ``build/flow/results/asap7/stayla_dsl/eco/6_final.v``,
                       with the patched RTL
=====================  ===============================================================

4 Sign-off
==========

The change is signed off with ``signoff/stayla_dsl_eco.toml``, which includes
the locked limits of the block. It is run from ``build/eco/src``, because
the files of ``design.json`` and the testbench's case files are read from
the working folder. The synthesized netlist is the copy's, and the layout is
``build/flow/results/asap7/stayla_dsl/eco`` of this tree. Its frozen table
compares that layout with the base layout
(``build/flow/results/asap7/stayla_dsl/base/6_final.def``). Cells, fill,
pins, pin order and outline must be those of the base. Only the metal and
via layers of the kit (V0 to V9, M1 to M9 and Pad) may differ, and the spare
objects are excepted by their prefix ``spare``.
