Runs
====

Each row is a run of the flow that decided something, with its record beside this file. Placed runs
are timed at SS (0.63 V, 100 C) with ideal clocks, the clock uncertainty and 5% derates (10% on the
SRAMs), so their hold figures are indicative only. Routed runs give the sign-off command's figures on
extracted parasitics: setup at SS and the worst hold over SS, TT and FF. Figures that rest on the
SRAMs' typical-only Liberty, or at the top on the lane's Liberty written from the placed lane, are
estimates. DRC counts the router's markers and the rule deck's together.

=======================  ==============  ========  =========  ========  ========  =======  ==========  ==================
Run                      Stage reached   WNS (ps)  TNS (ps)   Hold      Overflow  DRC      Area (um2)  Record
=======================  ==============  ========  =========  ========  ========  =======  ==========  ==================
lane synthesis 1         synthesis       (met)     (met)      n/a       n/a       n/a      10,064      `Lane record`_
lane placement 1         placement       +17.1     0          +20.6     0         not run  11,009      `Lane record`_
lane synthesis 2 (W=4)   synthesis       (met)     (met)      n/a       n/a       n/a      9,539       `Lane width record`_
lane placement 2 (W=4)   placement       +27.1     0          +20.4     0         not run  n/a         `Lane width record`_
lane clock tree 1        clock tree      -1.0      -1.0       -22.7     n/a       n/a      11,072      `Lane route record`_
lane route 1             sign-off        +26.1     0          +6.3      0         0        10,556      `Lane route record`_
lane route 2             sign-off        +29.3     0          +5.5      0         0        10,538      `Lane route record`_
lane route 3             sign-off        +18.8     0          +4.7      0         0        10,556      `Lane route record`_
lane sign-off 5          SIGNOFF PASS    +18.8     0          +4.7      0         0        18,848 die  `Lane sign-off record`_
top synthesis 1          synthesis       (-39)     n/a        n/a       n/a       n/a      88,836      `Top record`_
top placement 1          placement       -364.2    -36,542    +25.8     n/a       not run  n/a         `Top record`_
top placement 2          placement       -3,203.5  -224,044   +23.0     n/a       not run  n/a         `Top record`_
top placement 3          placement       -5,457.1  -183,997   +26.1     n/a       not run  n/a         `Top record`_
top placement 4          placement       -395.6    -53,411    +25.0     n/a       not run  163,175     `Top record`_
top placement 5          placement       -329.8    -50,768    +25.9     n/a       not run  163,450     `Top record`_
top placement 6          placement       -2,410.2  -980,161   -0.8      n/a       not run  n/a         `Top record`_
top placement 7          placement       -472.9    -66,669    +20.3     n/a       not run  n/a         `Top record`_
top placement 8          placement       -341.1    -39,616    +25.8     0         not run  163,226     `Top record`_
top placement 9          placement       -324.6    -15,995    +25.5     0         not run  163,222     `Top record`_
top placement 10         placement       -102.8    -5,891.6   +20.4     0         not run  n/a         `Top record 2`_
top placement 11         placement       -87.4     -1,425.3   +20.4     0         not run  n/a         `Top record 2`_
top placement 12         placement       +12.1     0          +20.4     0         not run  155,094     `Top record 2`_
top placement 13         placement       +15.6     0          +5.1      n/a       not run  n/a         `Top route record`_
top clock tree 1         clock tree      -109.2    -1,409.6   +4.1      n/a       n/a      155,258     `Top route record`_
top clock tree 2         clock tree      -199.5    -5,581.6   +0.9      n/a       n/a      n/a         `Top route record`_
top clock tree 3         clock tree      -70.9     -1,180.8   +4.5      n/a       n/a      155,310     `Top route record`_
top clock tree 4         clock tree      -44.9     -657.2     +10.0     n/a       n/a      155,242     `Top route record`_
top clock tree 5         clock tree      -37.9     -722.2     +9.8      n/a       n/a      155,244     `Top route record`_
top clock tree 6         clock tree      -20.2     -161.3     +10.0     n/a       n/a      155,251     `Top route record`_
top clock tree 7         clock tree      -45.9     -48.2      +4.7      n/a       n/a      155,167     `Top route record`_
top global route 1       global route    +0.2      0          -6.1      0         n/a      156,045     `Top route record`_
top route 1              detailed route  -17.3     -1,638     +8.7      0         0        156,045     `Top route record`_
lane route 4             detailed route  +13.9     0          +4.2      0         0        10,638      `Lane sign-off record 3`_
lane sign-off 6          SIGNOFF PASS    +20.7     0          +4.9      0         0        18,848 die  `Lane sign-off record 3`_
lane sign-off 7          SIGNOFF PASS    +20.7     0          +4.9      0         0        18,848 die  `Lane sign-off record 3`_
top placement 14         placement       +32.4     0          +5.1      n/a       not run  154,892     `Top route record 2`_
top clock tree 8         clock tree      -45.2     -330.9     +10.1     n/a       n/a      155,223     `Top route record 2`_
top global route 2       global route    0.0       0          -10.0     0         n/a      155,297     `Top route record 2`_
top route 2              detailed route  -1.3      -1.3       +5.1      0         0        155,297     `Top route record 2`_
top sign-off 1           stopped         -4.9      -18.9      -7.1      0         not run  155,297     `Top route record 2`_
top route 2, ECO 1       ECO             +8.5      0          +13.6     0         0        155,327     `Top route record 2`_
top sign-off 2           stopped         -2.6      -14.3      +15.9     0         0        155,327     `Top sign-off record`_
top route 3, ECO 1       slack run       +5.8      0          +14.1     0         not run  155,445     `Top sign-off record`_
top route 4              global route    -134.8    -15,176.9  +1.0      0         n/a      n/a         `Top sign-off record`_
top route 5, ECO 1       sign-off        +26.4     0          -4.5      0         0        155,381     `Top sign-off record 3`_
top sign-off 3           SIGNOFF FAIL    +26.4     0          -4.5      0         0        155,381     `Top sign-off record 3`_
top route 6 (trial)      global route    -0.3      -0.3       -25.7     0         n/a      n/a         `Top sign-off record 3`_
top route 5, ECO 2       slack (trial)   -7.0      n/a        +3.4      0         not run  n/a         `Top sign-off record 3`_
top route 7b (trial)     global route    -121.5    -11,430.2  -24.2     n/a       n/a      n/a         `Top route record 7`_
top route 7d, ECO        ECO (flow)      +1.5      0          +12.8     0         not run  155,574     `Top route record 7`_
top route 7f, ECO        ECO (flow)      +15.0     0          +13.1     0         not run  155,796     `Top route record 7`_
top route 7g, ECO        slack run       +22.1     0          +12.6     0         not run  155,596     `Top route record 7`_
top route 7h, ECO        slack run       +17.1     0          +13.7     0         not run  155,527     `Top route record 7`_
top route 8, ECO         ECO (flow)      +17.7     0          +14.4     0         not run  155,527     `Top route record 8`_
lane sign-off 8          SIGNOFF PASS    +20.7     0          +4.9      0         0        18,848 die  `Release record`_
top sign-off 4           SIGNOFF PASS    +17.1     0          +13.7     0         0        155,527     `Release record`_
lane route 5             detailed route  +18.1     0          +9.0      0         0        10,656      `Lane route record 5`_
lane sign-off 9          SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Lane route record 5`_
top route 9a, ECO        ECO (flow)      +24.2     0          +13.1     0         not run  155,476     `Top route record 9`_
top route 9a, ECO        slack run       +34.8     0          -6.8      0         not run  155,476     `Top route record 9`_
top route 9, trial       ECO (flow)      -6.0      -6.0       +13.1     0         not run  n/a         `Top route record 9`_
top route 9b, ECO        ECO (flow)      +16.5     0          +13.2     0         not run  155,636     `Top route record 9`_
top route 9b, ECO        slack run       +30.2     0          +4.5      0         not run  155,636     `Top route record 9`_
top route 9, list trial  ECO (flow)      -4.1      -4.1       +13.0     0         not run  155,888     `Top route record 9`_
lane sign-off 10         SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Release run of 6fa63bf`_ 
top sign-off 5           SIGNOFF FAIL    +30.2     0          +4.5      0         0        155,636     `Release run of 6fa63bf`_ 
top route 9c, ECO        ECO (flow)      +16.4     0          +12.0     0         not run  155,639     `Top route record 9`_
top route 9c, ECO        slack run       +29.9     0          +4.5      0         not run  155,639     `Top route record 9`_
lane sign-off 11         SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Release record 1.1`_
top sign-off 6           SIGNOFF PASS    +29.9     0          +4.5      0         0        155,639     `Release record 1.1`_
lane sign-off 12         SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Release record 1.2`_
top sign-off 7           SIGNOFF PASS    +29.9     0          +4.5      0         0        155,639     `Release record 1.2`_
top fix trial, tree      clock tree      -152.1    -15,995    +9.5      n/a       n/a      n/a         `Sequencer fix trial`_
top fix trial, GRT       global route    -70.7     -4,427     -20.4     n/a       n/a      155,458     `Sequencer fix trial`_
top sequencer ECO        ECO (flow)      +16.5     0          +13.1     0         not run  155,641     `Sequencer ECO`_
lane sign-off 13         SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Release record 1.3`_
top sign-off 8           SIGNOFF PASS    +29.7     0          +4.5      0         0        155,641     `Release record 1.3`_
lane sign-off 14         SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Release record 1.3`_
top sign-off 9           SIGNOFF PASS    +29.7     0          +4.5      0         0        155,641     `Release record 1.3`_
top power-good ECO       ECO (flow)      +22.3     0          +13.1     0         not run  155,636     `Power-good ECO`_
lane sign-off 15         SIGNOFF PASS    +24.4     0          +8.7      0         0        18,848 die  `Release record 1.4`_
top sign-off 10          SIGNOFF PASS    +34.4     0          +4.5      0         0        155,636     `Release record 1.4`_
=======================  ==============  ========  =========  ========  ========  =======  ==========  ==================

Clock-tree and global-route rows at the top give the flow's own timing on estimated parasitics, with
the hold figure at FF. The DRC count of top route 1 is the router's alone, since the rule deck was not
run.

Rows from lane route 4 on were made after the machine was replaced, from the committed files. Lane
route 4 and sign-off 6 ran on commit ``903d65e``, lane sign-off 7 on ``677258f`` (the frozen RTL, same
layout); top placement 14 to top route 2 and top sign-off 1 on ``903d65e``; top route 2, ECO 1 and top
sign-off 2 on ``b148e55``; top route 3 on ``c5805fd`` with the ECO margin of ``159e3f6``; top route 4 was tried on the working tree after ``c5805fd`` and not kept;
top route 5 and top sign-off 3 on ``20a5db4``, top route 6 on ``784ab85`` (branch
``top-clamps-beside-pins``) and top route 5, ECO 2 on ``87464a1`` (branch ``top-hold-eco-ff``). Top
sign-off 3 failed only on a pending row that its layout no longer needed; its misses are open items. The top's hold figure from its clock tree on is at FF, in
every mode.

Commits. Runs made while a part was being written ran on the working tree just before the commit
that landed it: lane synthesis and placement 1 before ``c6199af`` (RTL of ``a16a6c1`` and ``c06792d``),
lane synthesis and placement 2 at ``15c1235``, lane route 1 to 3 before ``45c4b79``, lane sign-off 5 at
``9522bee``, top placements 1 to 9 before ``82bceee``, top placement 10 before ``21f1d8a``, 11 at
``21f1d8a``, 12 at ``eab637a``, and top placement 13 and top route 1 before ``18704f2``.

Top route 7 was built on the working tree of each commit that landed its change: 7d before
``e34e8cb``, 7g at ``a54c05c`` and 7h at ``42035f6``, the others as trials between them (the record
gives each). Its figures are the flow's after its ECO, and the sign-off command's for the two slack
runs.

Top route 8 is the flow of ``e2c3795`` (route 7h with the ECO's scan-tree mode); lane sign-off 8, top
sign-off 4 and route 8's build by ``make signoff`` ran on a clean checkout of ``cd584ec``, the release
run (``release-1.0.rst``), with ``--record``.

Lane route 5 and lane sign-off 9 ran on the working tree at ``37475dc``, top route 9a on the same
commit, top route 9b at ``1ab4a3f``; the trial of top route 9 (the engine budgets, whose WNS row is flat
timing's functional setup at SS and whose hold row the flow's at FF) on branch ``exp-engine-budget``
(``1b8553c``), and the trials of the dont-use list in the ECO, whose row is the list set alone, on
branch ``exp-eco-dont-use``. The slack runs of routes 9a and 9b are the sign-off command's slack check
alone (``--only slack``); that of route 9c also ran the clocks check (``--only clocks,slack``). Lane
sign-off 10 and top sign-off 5 are the release run of ``6fa63bf`` (``release-run-6fa63bf.rst``), and route 9c ran
on a work tree holding the changes of ``abada84`` before that commit, on route 9b's database up to
detailed routing.
Lane sign-off 11, top sign-off 6 and route 9c's build by ``make signoff`` ran on a clean checkout of
``abada84``, the release run of release 1.1 (``release-1.1.rst``), with ``--record``.

Lane sign-off 12 and top sign-off 7 are the release run of release 1.2 on a clean checkout of
``1c2908e`` (``release-1.2.rst``), with ``--record``; its layout equals that of release 1.1. The sequencer
fix trial is the top's layout built from branch ``power-down-at-good`` (``5ff3b22``), stopped at the
flow's global-route gate (``sequencer-fix-trial.rst``).

The top sequencer ECO is the final stage alone, run on a copy of release 1.2's routed database with the
ECO scripts of ``910ab76`` (``sequencer-eco.rst``). Lane sign-off 13 and top sign-off 8 are the release
run of release 1.3 on a clean checkout of ``8568724`` (``release-1.3.rst``), with ``--record``; its
layout is release 1.2's below the ECO of the final stage, and its final DEFs equal the ECO trial's.
Lane sign-off 14 and top sign-off 9 are a whole ``make signoff`` of ``8d76ffd``, after release 1.3,
which adds the top's frozen table and builds the same layouts.

The top power-good ECO is the final stage on the base rebuilt from ``379baf6``, whose ECO also makes
the lanes' power-good and CONFIG changes (``power-good-eco.rst``). Lane sign-off 15 and top sign-off
10 are the release run of release 1.4 on a clean checkout of ``7742208`` (``release-1.4.rst``), with
``--record``; below the ECO its layout is that of releases 1.1 to 1.3.

The IR maps ``ir_lmh_top_VDD.png``, ``ir_lmh_top_VDD_LANE.png``, ``ir_lmh_top_VSS.png``,
``ir_lmh_lane_VDD.png`` and ``ir_lmh_lane_VSS.png`` were drawn by ``make ir-maps`` in the release run of
release 1.4, from top sign-off 10 and lane sign-off 15 (``7742208``); those named ``_route8`` by ``make ir-maps`` in the release run of release
1.0, from top sign-off 4 and lane sign-off 8 (``cd584ec``); those named ``_route7h`` by ``scripts/ir_map.py``
from the IR run of top route 7h (``42035f6``) and lane sign-off 7 (``677258f``), and those named
``_route5`` from top sign-off 3 (``20a5db4``).

Synthesis figures in parentheses are the synthesis tool's own estimate of the layout. Areas are the
placed design (cells and macros), or for synthesis the netlist with its macros; at the top the lanes
count as macros.

.. _Lane record: lane-place-1.rst
.. _Lane route record: lane-route-1.rst
.. _Top record: top-place-1.rst
.. _Top record 2: top-place-2.rst
.. _Top route record: top-route-1.rst
.. _Lane width record: lane-width.rst
.. _Lane sign-off record: lane-signoff-2.rst
.. _Lane sign-off record 3: lane-signoff-3.rst
.. _Top route record 2: top-route-2.rst
.. _Top sign-off record: top-signoff-2.rst
.. _Top sign-off record 3: top-signoff-3.rst
.. _Top route record 7: top-route-7.rst
.. _Top route record 8: top-route-8.rst
.. _Release record: release-1.0.rst
.. _Lane route record 5: lane-route-5.rst
.. _Top route record 9: top-route-9.rst
.. _Release run of 6fa63bf: release-run-6fa63bf.rst
.. _Release record 1.1: release-1.1.rst
.. _Release record 1.2: release-1.2.rst
.. _Sequencer fix trial: sequencer-fix-trial.rst
.. _Sequencer ECO: sequencer-eco.rst
.. _Release record 1.3: release-1.3.rst
.. _Power-good ECO: power-good-eco.rst
.. _Release record 1.4: release-1.4.rst
