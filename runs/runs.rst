Runs
====

One row a run that reached a stage worth recording. Timing is the slow corner in mode ``func`` with 5 % derates and 250 ps of uncertainty, hold the fast corner, both with ideal clocks before the tree. Area is the standard-cell area of the placed cells (no fill). A dash marks a figure of a stage that the run did not reach.

==============================  =======  ==========  =========  ==========  =========  ========  =====  ==========  ===========
Run                             Commit   W           Stage      WNS ns      TNS ns     Hold ns   Ovfl   DRC         Area um2
==============================  =======  ==========  =========  ==========  =========  ========  =====  ==========  ===========
first_placement (no repair)     47424d1  5           place      -7.85       -7,630     not run   --     --          829,809
first_placement (trial repair)  47424d1  5           place      -0.51       -2.79      not run   --     --          not kept
w3_placement                    aae0279  3           place      -0.275      -1.426     -0.280    --     --          736,314
rtl3, chains kept               96035f1  3           place      -1.091      -5.958     not run   --     --          not kept
rtl3, chains taken out          652be3a  3           place      -0.400      -0.649     -0.300    --     --          732,945
clock tree trial                aae0279  3           cts        -3.672      -110.9     -0.242    0      --          not kept
first pass, extracted           96b457a  3           route      -0.947      -28.380    +0.003    0      0           914,889
first pass, sign-off            cc01dc1  3           final      -1.549      -80.13     -0.058    0      see README  914,889
second pass, pre-ECO sign-off   ce3eb8e  3           route      -0.787      -3.185     -0.076    0      0           not kept
second pass, sign-off           9c71163  3           final      -0.294      -0.481     -0.013    0      see README  see README
third pass, ECO 40c1f62         40c1f62  3           route      +0.136      0          +0.038    0      see record  not kept
third pass, sign-off            f6282c9  3           final      +0.138      0          +0.009    0      0           923,666
third pass, clean rebuild       896b1ec  3           final      same        same       same      0      not run     same
fourth pass, sign-off           0abf621  3           final      -0.089      -0.105     +0.008    0      not ended   921,247
fifth pass, first sign-off      8b70099  3           final      -0.008      -0.008     -0.036    0      stopped     938,803
fifth pass, sign-off            f2ec4e2  3           final      +0.039      0          +0.071    0      see record  939,172
sixth pass, trial A             5330cc9  3           final      +0.044      0          +0.070    0      stopped     938,830
sixth pass, sign-off            a4580b4  3           final      +0.028      0          +0.069    0      0           938,195
clean checkout, make signoff    75ffc56  3           final      +0.028      0          +0.069    0      0           938,195
power baseline, release tree    ec3c0a4  3           cts        -0.762      -0.762     +0.098    --     --          not kept
power attempt 4, designed tree  --       3           global rt  -1.076      -1.597     +0.091    0      --          not kept
power attempt 5                 --       3           cts        -1.131      not kept   +0.097    --     --          not kept
power attempt 6                 --       3           cts        -0.359      not kept   +0.093    --     --          not kept
power attempts combined         --       3           global rt  -0.172      not kept   +0.092    155    --          not kept
statistics band 120 um          --       3           global rt  -0.043      not kept   +0.100    0      --          not kept
release 1.1, make signoff       7b1914a  3           final      +0.044      0          +0.070    0      0           803,600
rewritten ECO, second trial     --       3           route      -0.111      -0.430     +0.055    --     --          not kept
release 1.2, make signoff       628d79d  3           final      +0.121      0          +0.072    0      0           814,370
release 1.1 again, tree stage   7b1914a  3           cts        -0.043      not kept   +0.085    --     --          not kept
release 1.3 RTL, density 0.55   6bbd6a9  3           final      -0.152      -0.191     +0.073    0      stopped     815,076
density 0.70 trial              --       3           cts        +0.058      not kept   +0.083    0      --          not kept
release 1.3, make signoff       331dc72  3           final      +0.079      0          +0.053    0      0           805,683
clock trunk 0.12 ns, signoff    ed50230  3           final      +0.084      0          +0.062    0      stopped     803,425
density 0.80 trial              --       3           place      --          --         --        --     --          not kept
register file region            --       3           place      --          --         --        --     --          not kept
register file held south-east   --       3           cts        +0.442      0          +0.059    --     --          not kept
release 1.4, make signoff       6ecf314  3           final      +0.088      0          +0.061    0      0           806,196
release 1.3 flow, no diodes     e6636ee  3           final      +0.079      0          +0.072    0      not run     not kept
unit trunk trial                --       3           cts        +0.005      not kept   +0.085    --     --          not kept
release 1.5, first build        6372f8c  3           final      +0.088      0          +0.071    0      stopped     805,639
release 1.5, make signoff       f3834ff  3           final      +0.088      0          +0.071    0      0           805,639
crossing hold margin trial      --       3           route      +0.075      0          +0.071    0      --          not kept
==============================  =======  ==========  =========  ==========  =========  ========  =====  ==========  ===========

Records: ``trial_synthesis.rst``, ``first_placement.rst``, ``w3_placement.rst``, ``rtl3_placement.rst``, ``clock_tree_route.rst``, ``second_pass.rst``, ``third_pass.rst``, ``power_breakdown.rst``, ``fourth_pass.rst``, ``power_attempt1.rst``, ``power_attempt2.rst``, ``fifth_pass.rst``, ``sixth_pass.rst``, ``clean_checkout.rst``, ``power_attempt4.rst``, ``power_attempt5.rst``, ``power_attempt6.rst``, ``power_combined.rst``, ``statistics_band.rst``, ``release_1_1.rst``, ``release_1_2.rst``, ``normalizer_placement.rst``, ``release_1_3.rst``, ``clock_trunk.rst``, ``release_1_4.rst``, ``unit_trunk.rst``, ``release_1_5.rst``, and ``malformed_outcomes.rst`` for the bench and mutant run on release 1.1's netlists, which has no row here because it builds no layout. The ECO rows of the third pass give the flow's own extraction; the opens of 40c1f62 were found by its sign-off run. The sign-off row's figures come from the full run that ended SIGNOFF OPEN (``third_pass.rst``), its area from ``runs/signoff.csv``. The clean rebuild wrote the same databases byte for byte, so no sign-off ran on it. The clock-tree trial stopped in its timing repair, and its overflow is from a global route of the unrepaired tree database. The fourth pass ran the RTL of the freeze in the fixed outline; its area leaves out fill, tap and antenna cells and is counted from ``6_final.odb``, since its sign-off run had not written ``signoff.csv`` when the row was added. The fifth pass's rows count area the same way; its first sign-off ran on the layout after three ECO rounds, and its DRC was stopped when the second run started on the layout after five. The sixth pass was built again from synthesis on a new machine; its trial A ran the ECO of 5330cc9 and its sign-off row the ECO of a4580b4 from the same fill stage, with area counted the same way. The clean-checkout row is release 1.0, one ``make signoff NUM_CORES=8`` in a fresh clone, whose final netlist and DEF equal the sixth pass's sign-off row byte for byte; its area is counted the same way. The power rows give the worst slack of each tree stage's own log after its repair, on placement estimates with wires scaled by 1.2 and propagated clocks. The baseline is release 1.0 built again to its tree stage; the attempts were built from working copies that the records describe, and their RTL landed with the combined build's. The overflow of attempt 4 is from a global route of its tree database, and the combined build's global route stopped on its overflow. The statistics band row is the combined build from its synthesis again with the wider band, its WNS from the tree stage's log. The release 1.1 row is one ``make signoff NUM_CORES=8`` in a fresh clone of 7b1914a, with the sign-off run's slack, and its area is that of the core cells in ``6_final.odb`` without fill, tap, decap and antenna cells. The rewritten ECO's second trial ran the ECO steps of a working copy on that run's fill stage; its figures are from ``make timing`` on the extraction after its fourth round. The release 1.2 row is one ``make signoff NUM_CORES=8`` in a fresh clone of 628d79d, with the sign-off run's slack, and its area is that of the core cells in ``6_final.odb`` without fill, decap and antenna cells. The release 1.1 tree-stage row is 7b1914a built again to its tree stage at 8 threads, for the comparison in ``normalizer_placement.rst``, with the slack of that stage's log. The row of the release 1.3 RTL at density 0.55 is one ``make signoff NUM_CORES=8`` in a fresh clone of 6bbd6a9, whose sign-off run was stopped after its slack check failed, with that check's slack and the area counted as for release 1.2. The density trial is the release 1.3 RTL at a placement density of 0.70, built at 4 threads from a working copy to its tree stage and global route, with the tree stage's slack and the global route's overflow. The release 1.3 row is ``make signoff NUM_CORES=8`` of a clone of edff6ab, run again after the clone was updated to 331dc72 (``release_1_3.rst``), with the sign-off run's slack and the area counted the same way. The clock trunk row is ``make signoff NUM_CORES=8`` of a clone of ed50230 into which release 1.3's results up to placement were copied, so that make rebuilt from the tree stage on (``clock_trunk.rst``), with the sign-off run's slack and the area counted as for release 1.2. It was not released. The density, region and held register file trials ran at 4 threads from release 1.3's floorplan. The first was stopped in its tree stage and the second stopped in global placement, so neither has timing; the third has the slack of ``make timing STAGE=4_cts``. The release 1.4 row is ``make signoff NUM_CORES=8`` of a clone of e6636ee built to its tree stage and then updated to 6ecf314 (``release_1_4.rst``), with the sign-off run's slack and the area counted as for release 1.2. The row of release 1.3's flow without the SRAM diodes is e6636ee built at 4 threads from that tree stage to GDS for the antenna check, with the slack of its last ECO round's log; its detailed route has 2,944,868 um of wire, as release 1.3's. The unit trunk trial is release 1.4's placement with the trunk below the unit gates of seven units sized to 0.12 ns, built at 4 threads to its tree stage, with the slack of that stage's log after its repair (``unit_trunk.rst``). The first build of release 1.5 is a clone of 6372f8c with release 1.4's results up to the fill stage, rebuilt by ``make signoff NUM_CORES=8`` from the first ECO round on; its sign-off run failed the parasitics check on one split net and was stopped before its DRC ended, and its slack is that of the run's slack check. The release 1.5 row is a clone of f3834ff with that build's results up to the last ECO round, rebuilt by ``make signoff NUM_CORES=8`` from ``5_9_wires`` on (``release_1_5.rst``), with the sign-off run's slack and the area counted as for release 1.2. The crossing hold margin trial is a clone of f3834ff with a hold uncertainty of 0.25 ns between the two clocks in the flow's constraints, which took release 1.5's results up to the fill stage and ran ``make eco NUM_CORES=8``, with the slack of its last func ECO round's log (``release_1_5.rst``, Clock trees).
