===========================================
Braeburn-LLR runs
===========================================

1. Run table
============

Each run that decided something is listed below with the stage it
reached. Slack is at the SS corner (0.63 V, 100 C) with 5% derates on
cells and nets, 10% on the macros and 40 ps of setup uncertainty.
Overflow is from the global route.

.. table:: Runs

   ==========  ==================  ========  ========  ========  ========  ====  =========  ==========  =======  ====================
   Run         Stage reached       WNS (ns)  TNS (ns)  Hold      Overflow  DRC   Cell area  Hold cells  Skew SS  Record
                                                       (ns)                      (um2)                  (ps)
   ==========  ==================  ========  ========  ========  ========  ====  =========  ==========  =======  ====================
   trial-1     global placement    +0.068    0.000     +0.017    0         --    7,723      --          --       trial_placement.rst
   cts-4       clock tree          -0.015    -0.019    +0.002    --        --    --         --          --       clock_tree.rst
   route-1     detailed route      --        --        --        0         2387  --         --          --       first_pass.rst
   pass-1      sign-off            +0.026    0.000     -0.079    0         0     8,918      --          --       first_pass.rst
   pass-2      sign-off            +0.041    0.000     -0.099    0         0     9,183      ~16,500     141.2    first_pass.rst
   eco-1       ECO global route    --        --        -0.050    failed    --    --         --          --       first_pass.rst
   eco-2       ECO detailed route  --        --        --        --        0     --         --          --       second_pass.rst
   pass-3      global route        --        --        -0.130    0         --    --         --          --       second_pass.rst
   pass-4      sign-off            +0.025    0.000     +0.004    0         0     9,269      17,599      106.9    second_pass.rst
   scan-1      global route        -0.224    --        -0.078    0         --    --         --          --       third_pass.rst
   pass-5      sign-off            +0.026    0.000     +0.005    0         0     9,269      17,599      106.7    third_pass.rst
   views-1     hand-off views      +0.026    0.000     +0.005    --        --    --         17,599      106.7    views.rst
   hold-1      global route        -0.006    --        -0.135    0         --    --         7,925       --       closure.rst
   scan-2      global route        -0.000    --        -0.068    0         --    --         5,259       --       closure.rst
   axi-1       global route        +0.011    --        -0.073    0         --    --         5,564       --       closure.rst
   scan-3      global route        -0.001    --        +0.010    0         --    --         4,256       100.7    closure.rst
   mem-1       clock tree          --        --        --        --        --    --         --          --       closure.rst
   mem-2       clock tree          --        --        --        --        --    --         4,543       158.4    closure.rst
   pass-6      sign-off, FAIL      +0.015    0.000     +0.005    0         0     8,440      4,273       117.5    closure.rst
   pass-7      sign-off, FAIL      +0.015    0.000     +0.005    0         0     8,440      4,273       117.5    closure.rst
   pass-8      sign-off, FAIL      -0.104    -1.938    +0.006    0         0     8,467      4,467       98.0     closure.rst
   eco-3       ECO, stopped        --        --        --        --        --    --         --          --       closure.rst
   pass-9      sign-off            +0.029    0.000     +0.004    0         0     9,269      17,594      107.0    closure.rst
   probe-1     global route        --        --        -0.111    --        --    --         --          --       closure.rst
   eco-4       ECO detailed route  +0.000    --        --        --        0     --         4,458       59.9     closure.rst
   pass-10     sign-off            +0.032    0.000     +0.005    0         0     8,372      3,510       58.6     closure.rst
   pass-11     sign-off            +0.032    0.000     +0.005    0         0     8,372      3,510       58.6     closure.rst
   views-2     hand-off views      +0.032    0.000     +0.005    --        --    --         3,510       58.6     closure.rst
   pass-12     sign-off            +0.032    0.000     +0.005    0         0     8,372      3,510       58.6     closure.rst
   trim-3      ECO detailed route  +0.032    --        +0.005    --        0     --         2,439       --       release_1_2.rst
   grt-1       global route        +0.000    --        --        0         --    --         3,141       --       release_1_2.rst
   grt-2       global route        +0.002    --        --        0         --    --         3,141       --       release_1_2.rst
   eco-5       sign-off            +0.037    0.000     -0.001    0         0     8,248      2,578       87.1     release_1_2.rst
   touch-1     ECO, stopped        --        --        --        --        --    --         2,584       --       release_1_2.rst
   split-2     ECO detailed route  --        --        --        --        0     --         --          77.5     release_1_2.rst
   bal-1       ECO detailed route  --        --        --        --        0     --         --          59.3     release_1_2.rst
   bal-2       ECO detailed route  --        --        --        --        0     --         --          51.3     release_1_2.rst
   pass-13     sign-off            +0.021    0.000     +0.001    0         0     8,248      2,393       68.9     release_1_2.rst
   pass-14     sign-off            +0.021    0.000     +0.001    0         0     8,248      2,393       68.9     release_1_2.rst
   pass-15     sign-off            +0.044    0.000     +0.000    0         0     8,255      2,508       51.6     release_1_2.rst
   pass-16     sign-off            +0.044    0.000     +0.000    0         0     8,255      2,508       51.6     release_1_2.rst
   eqv-1       ECO stages          --        --        --        --        0     --         2,508       --       release_1_2.rst
   fp-1        floorplan           --        --        --        --        --    --         --          --       release_1_2_1.rst
   pass-17     sign-off            +0.055    0.000     +0.003    0         0     8,247      2,566       79.5     release_1_2_1.rst
   pass-18     hand-off views      --        --        --        0         --    --         --          --       release_1_2_1.rst
   pass-19     sign-off            +0.055    0.000     +0.002    0         0     8,247      2,566       59.4     release_1_2_1.rst
   pass-20     sign-off            +0.055    0.000     +0.002    0         0     8,247      2,566       59.4     release_1_2_1.rst
   pass-21     sign-off            +0.035    0.000     +0.004    0         0     8,049      2,474       56.6     release_1_2_2.rst
   pass-22     hand-off views      --        --        --        0         --    --         --          --       release_1_2_2.rst
   pass-23     sign-off            +0.035    0.000     +0.004    0         0     8,049      2,474       56.6     release_1_2_2.rst
   ==========  ==================  ========  ========  ========  ========  ====  =========  ==========  =======  ====================

Before the clock tree, slack is read at SS on placement parasitics with
ideal clocks. From pass-1 on it is sign-off's, on extracted parasitics:
setup at SS in mode func, and the worst hold over both modes and all
three corners. eco-1's, pass-3's, scan-1's, the closure trials', probe-1's
and eco-4's slack is the flow's own estimate where repair stopped (probe-1:
hold at FF after the first global route, before any repair). Hold cells are the cells
named ``hold<N>`` in the final or last database, and skew is the own
clock report's spread over every register and memory clock pin at SS,
on placement parasitics for scan-3 and mem-2, on eco-4's split database
with its extracted parasitics, and on the final parasitics otherwise. views-1 rebuilt and checked pass-5's hand-off views, views-2 checked
pass-11's, and their
slack is that of their own sessions with the committed SDC. DRC is the router's count for route-1 and eco-2
and sign-off's count of judged markers from pass-1 on. Cell area leaves
out fill, taps and macros.

eqv-1 reran the five ECO sessions of the branch ``eco-common`` on
pass-15's inputs; its databases equal pass-15's byte for byte, so its
figures are pass-15's.

grt-1's and grt-2's slack is the flow's after the global-route repair,
trim-3's the flow's own on its extraction, touch-1's hold cells those of
its repair before it was stopped, and split-2's, bal-1's and bal-2's skew the own
clock report's on their extracted databases. eco-5's figures are its
sign-off run's, on a database whose spare flops had open clock pins.

``signoff.csv`` holds the figures of pass-23 (release 1.2.2), as the
sign-off command's ``--record`` option writes them. pass-15's and
pass-16's worst hold is +0.17 ps (in shift at FF), shown as +0.000.
pass-18 was stopped in its views stage, once its final database had
given pass-17's checksum, so that its build could go on as pass-20.
pass-19 and pass-20
continued pass-17's and pass-18's builds at a later commit (release
record, section 1). pass-22 was stopped in its views stage once its
final database had given pass-21's checksum, and pass-23 reran sign-off
and the checks in pass-21's build at a later commit, with no flow stage
run again.

``hold_classes_pass5.txt``, ``hold_classes_pass7.txt``,
``hold_classes_pass10.txt``, ``hold_classes_eco5.txt``,
``hold_classes_pass13.txt``, ``hold_classes_pass15.txt``,
``hold_classes_pass19.txt`` and ``hold_classes_pass21.txt`` sort those
runs' hold cells by the paths they serve and time each class at SS, TT
and FF (``make hold-classes``). pass-15's table also gives the hold
trim's reading of each port still over-repaired (its section 6), as
do pass-19's and pass-21's.
