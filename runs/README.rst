Runs
====

Each row is one run that decided something. Its record, in the file named in the
first column, gives the failing paths or report lines, the diagnosis and the fix
that followed. Timing is at ss_100C_1v60 with the grade's derates unless a record
says otherwise. Every SRAM timing figure rests on the derated typical SRAM view
and is an estimate. WNS and TNS are setup, hold is the worst hold slack, and
area is the placed design area with macros (for r04, the cell area of
423,200 um2 from sign-off plus the macros).

==========================  ===========  ===============  =========  ========  =========  ========  ===========  ==============
run                         commit       stage reached    WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC (count)  area (um2)
==========================  ===========  ===============  =========  ========  =========  ========  ===========  ==============
r01_flow_bring_up           (stand-in)   early sign-off   n/a        n/a       n/a        n/a       n/a          n/a
r02_first_synthesis         2a8b712*     placement        +0.51      0.00      not run    n/a       n/a          2,537,508
r03_sram_flops_ring_region  d5b4ed3*     placement        +0.95      0.00      not run    n/a       n/a          not recorded
r04_first_route             d5b4ed3*     routed, GDS      +1.120     0.00      +0.073     0         0            2,514,917
r05_bench_bring_up          f220640      RTL bench        n/a        n/a       n/a        n/a       n/a          n/a
r06_ci_clean_clone          f220640      early sign-off   +0.34      0.00      not run    n/a       n/a          2,535,018
r07_operand_register        c857364      RTL bench        n/a        n/a       n/a        n/a       n/a          n/a
r08_mutant_survivors        f768969      RTL bench        n/a        n/a       n/a        n/a       n/a          n/a
r09_first_whole_signoff     f220640      sign-off         +0.507     0.00      +0.056     0         5            2,501,770
r10_clock_tree_levels       4209505      routed, GDS      +0.433     0.00      +0.059     0         0            not recorded
r11_whole_signoff_l7        4209505      sign-off         +0.919     0.00      +0.077     0         0            2,514,425
r12_inverter_clock_tree     5dcc89d      sign-off         +0.851     0.00      +0.016     0         0            not recorded
r13_frozen_outline_l10      5ecd755      part sign-off    +1.018     0.00      +0.081     0         not run      not recorded
r14_release_l11             240735f      sign-off         +0.975     0.00      +0.083     0         0            2,512,877
r15_trunk_eco_l12           d684da9      sign-off         +0.972     0.00      +0.083     0         0            2,512,872
r16_trunk_rule_l14 (L13)    bad6d60      sign-off         +0.911     0.00      +0.074     0         0            2,510,587
r16_trunk_rule_l14          dbe4557      sign-off         +0.911     0.00      +0.074     0         0            2,510,587
r17_spare_groups (L15)      6641e44      sign-off, FAIL   +0.909     0.00      +0.063     0         0            not recorded
r17_spare_groups (L16)      f45d56f      sign-off, FAIL   +0.907     0.00      -0.018     0         0            2,535,760
r17_spare_groups (L17)      9459227      sign-off         +0.907     0.00      +0.024     0         0            2,535,768
r18_floor_hold_eco (first)  af77c8b+     part sign-off    +0.907     0.00      +0.024     0         not run      2,535,768
r18_floor_hold_eco (L18)    a49cd6e      sign-off         +0.907     0.00      +0.024     0         0            2,535,768
r19_power_recovery (L19d)   41479c8+     sign-off, FAIL   +0.894     0.00      +0.043     0         0            2,568,787
r19_power_recovery (L19e)   4cd20ae      sign-off, FAIL   +0.937     0.00      +0.071     0         0            2,568,857
r20_link_reset (L20)        f5b72a2      sign-off, FAIL   +0.086     0.00      +0.064     0         0            2,578,057
r21_link_reset_eco (L21)    836464f      sign-off, FAIL   +0.937     0.00      +0.071     0         0            2,568,937
r22_clock_room (L22)        69b8440      sign-off, FAIL   +0.940     0.00      +0.073     0         0            2,568,983
==========================  ===========  ===============  =========  ========  =========  ========  ===========  ==============

A commit marked * is the flow's commit, run on a draft of the RTL from
before the RTL's own commit (27,918 to 28,384 synthesized cells, against
27,999 at f220640). The placement rows use ideal clocks and estimated wires. Row r04 gives sign-off's
own extraction in a partial run (slack, electrical, clocks and the layout group).
It is not a whole sign-off run. Row r10 gives sign-off's slack on layout L5 of
that record. Row r13 gives a partial run of slack, electrical and clocks.

Row r17 (L15) gives the working-build sign-off of layout L15 with spare groups,
whose only failed check is the record of release 1.2. Row r17 (L16) gives the
record-mode sign-off of layout L16 on a clean clone, which fails hold at one
SRAM's data inputs. Neither is a release. Row r17 (L17) gives the record run of
layout L17 on a clean clone; the release run on 25ebdb8 (release 1.3) gave
SIGNOFF PASS with 30 checks and the release bars, as r17 records.

Row r16 (L13) is the first layout of release 1.2, whose whole sign-off failed
the frozen check on an entry that matched no change. Its record is in r16 with
that of L14.

Row r18 (first) is a partial sign-off of ``bdet_eco1`` (logic, timing, layout,
stopped before DRC) on the first changed layout, built from af77c8b with the
change's nets held to met1 to met3 (+: that setting was committed later, in
0d0dfb2). It failed the electrical check with 20 pins over the transition limit.
Row r18 (L18) gives the record run of L17 and L18 on a clean clone of a49cd6e;
the figures are those of ``bdet_eco1``. The release run on f0e64f6 (release 1.4)
gave SIGNOFF PASS with 31 checks and the release bars, as r18 records.

Row r19 (L19d) gives the whole sign-off of layout L19d in the working build, on
the flow of fa57c11 and the RTL of 41479c8 (+: the later assertions change no
synthesized logic). It failed only the pending row of the met power goal and the
record of release 1.3's layout, and the project's clock report fails insertion
and skew at ss, so it is not a release.

Row r19 (L19e) gives the whole sign-off of layout L19e, L19d with each clock
trunk's route length bounded, in the working build on 4cd20ae. It failed only
the record, and the project's clock report fails insertion and skew at ss, so it
is not a release either. Its area is sign-off's cell area, 4.7714e+05 um2 to
its five digits, plus the macros, as in row r19 (L19d).

Row r20 (L20) gives the whole sign-off of layout L20, the RTL with the link
reset asserted at each domain's clock edges, in the working build on f5b72a2.
It failed electrical, clocks and the record, and the project's clock report
fails insertion at ss, so it is not a release. Its area is sign-off's cell area,
4.8634e+05 um2, plus the macros, as in row r19 (L19e).

Row r21 (L21) gives the whole sign-off of layout L21, L19e with the link reset
change wired into its routed database by the change stage, in the working build
on 836464f. It failed only the record, and the project's clock report fails
insertion and skew at ss, so it is not a release. Its area is sign-off's cell
area, 4.7722e+05 um2, plus the macros, as in row r19 (L19e).
