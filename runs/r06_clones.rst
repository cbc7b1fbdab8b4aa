=====================================
Run r06: clone record at placement
=====================================

1 What was run
==============

The RTL holds three kinds of register copies, made from the placed timing
of earlier runs (r02 to r04):

- the bank phase: every bank keeps its own phase flop beside the top-level
  one, with the same reset value, so all copies are equal in every cycle;
- the bank weight: every bank's input register holds four copies of the
  9-bit weight, each driving the multipliers of four channels;
- the scheduler state: ``head_current`` and ``head_waiting`` copy
  ``cur_valid`` and ``wait_valid`` for the group decision.

To measure each clone before and after, the RTL of commit 23704ee was
synthesized and placed twice with 8 threads, at the same outline (the die
and core fixed at RTL freeze):

- after: the RTL as committed;
- before: the same RTL with the copies removed by ``r06_no_clones.patch``
  (one phase flop at the top, one weight copy a bank, the group decision
  reading ``cur_valid`` and ``wait_valid``).

Both placed databases were read by ``flow/scripts/fanout_report.tcl``
(``make layout-fanout``), which counts each register's loads through the
buffers and inverters behind it and reads the worst setup slack through its
output at the slow corner, with placement parasitics and ideal clocks. To
repeat the before run, apply the patch to a work tree of the commit with
``git apply runs/r06_no_clones.patch`` and run ``make synth layout-place
layout-timing layout-fanout`` there, with ``FANOUT_NAMES`` set to the
patterns of the registers below and ``FANOUT_MIN=100000``.

2 Clone record
==============

Fanout is the count of end loads behind one register; where a register has
several copies, the range over the copies is given. Slack is the worst
placed setup slack through any copy, in ps.

========================  ==========  ========  =========  ==========  ========
Register                  Copies      Fanout    Fanout     Slack       Slack
                          (after)     before    after      before      after
========================  ==========  ========  =========  ==========  ========
Bank phase                1 + 8       150       39; 16-18  +77.2       +61.1
Bank weight, per bit      4 a bank    121-149   33-42      -48.1       -11.4
``cur_valid``             2           581       403; 25    +67.7       +54.4
``wait_valid``            2           375       28; 3      +61.5       +30.9
========================  ==========  ========  =========  ==========  ========

For the phase, the first after figure is the top-level flop (which still
feeds the lanes, the crossbar and the readout) and the second the range over
the eight bank copies. For the scheduler state, the first figure is the
original flop and the second its copy. Of the 72 weight bits before, 7 had
negative placed slack; of the 288 copies after, 4, none worse than -11.4 ps.
Over the whole block, placed setup was -53.3 ps WNS and -659.0 ps TNS before
and -30.3 ps WNS and -232.4 ps TNS after. The worst placed path before the
copies was a feature transport into a bank input register, so not every
part of that difference comes from the copies: placement of the two
netlists differs everywhere.

The phase and scheduler copies had positive slack before as well. They were
made for the fanout itself: a single phase flop drove 150 loads across all
eight bank channels, 230 um from the middle of the core, and the scheduler
flops are the select of the lane muxes; their copies keep the loads of each
flop local. The weight copies are the ones that placed timing asked for.

3 Other high-fanout registers
=============================

The registers of 300 loads or more in the after run, and those whose placed
slack is negative with 24 loads or more, are listed with the decision taken.

===========================================  =======  ========  ==========================
Register                                     Fanout   Slack     Decision
===========================================  =======  ========  ==========================
``u_ingress.valid3``                         792      +80.2     not cloned, slack positive
``bank_slice[*].slot_forward`` (8)           754-779  +86.2     not cloned, slack positive
``u_xbar.side_bus[0].bus_valid``             754      +163.7    not cloned, slack positive
``u_ingress.pitch_q[3]``                     408      +40.5     not cloned, slack positive
``bank_slice[*].read_select`` (8)            383-405  +68.6     not cloned, slack positive
``u_bin_sched.cur_valid``                    403      +71.2     copied once (above)
``bank_slice[*].command_clear`` (8)          379      +105.1    not cloned, slack positive
``u_ingress.step_x_q``, ``step_y_q`` bits    35-88    -30.3     not cloned, see below
``u_ingress.base_x_q``, ``base_y_q`` bits    27-61    -24.5     not cloned, see below
===========================================  =======  ========  ==========================

The ingress direction and window-start registers carry the worst placed
path: ``step_x_q[0]`` through its output inverter (fanout 35, 38.1 ps) and
a ripple-carry add of three shifted copies to ``multiple_x_q[6]`` (sixteen
majority cells, 645.7 ps of arrival in all). The fanout stage is 6% of the
path, so a copy would gain at most a few tens of picoseconds of that stage
and leave the add as it is. These paths are closed by the repair after the
clock tree: setup met at sign-off in run r05 with +16.8 ps. They were left
uncopied, and the placed slack stays listed in ``signoff/pending``.

4 Figures
=========

The after figures are those of the flow of commit 23704ee's RTL as built for
run r07; the before figures come from the variant described in section 1,
built at the same time on the same machine. Both runs read the same
constraints and flow settings.
