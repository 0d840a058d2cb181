.. ============================================================================
.. README.rst   Run table of the implementation
.. ============================================================================

===============
Qinling-SXR Runs
===============

Each run that decided something is listed in the following table, with the
stage it reached and its figures. Setup and hold slack are the flow's own
reports at SS (setup) and FF (hold), 5% OCV and 28 ps uncertainty, with ideal
clocks before the tree and propagated clocks after it. Overflow is global
routing's, DRC the detailed router's violation count, and area the
standard-cell area with taps. A dash marks a figure that the stage does not
give. The commit is the first that holds the run's scripts and RTL. The
scan-out fix of the stitching (commit 7a99b07) came after these runs and
removes two buffers and their ties at each level. The records of the runs
follow the table in files of their own.

=====  ==============  ================  ========  =========  =========  ========  ======  ==========  ========
Run    Level           Stage             WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)  Commit
=====  ==============  ================  ========  =========  =========  ========  ======  ==========  ========
001    sxr_slice       synthesis         --        --         --         --        --      1,239.1     b94ac16
002    sxr_slice       detailed place    +111.0    0.0        --         --        --      1,372.6     b94ac16
003    qinling_sxr     detailed place    -2.9      -37.7      --         --        --      3,807.1     ed2a844
004    sxr_slice       detailed route    +55.1     0.0        +19.8      0         0       1,601.1     ed2a844
006    qinling_sxr     global route      --        --         --         0         --      --          c932363
007    qinling_sxr     clock tree        -39.8     -3,965.7   -61.2      --        --      --          d07dbb2
009    qinling_sxr     global route      -25.2     -300.9     -57.9      0         --      --          4d8e3db
010    sxr_slice       sign-off          +95.1     0.0        +14.4      0         0       1,551.1     c80eff9
011    qinling_sxr     tree, global rt   -182.8    -12,931.9  -100.7     0         --      --          a1f368d
012    qinling_sxr     hold after GR     -9.0      -57.9      +12.6      --        --      --          a1f368d
013    qinling_sxr     route, 1st pass   --        --         --         --        19,781  --          b2d29e6
014    qinling_sxr     hold after GR     +2.0      0.0        +16.1      0         --      --          0fa8e6b
014    qinling_sxr     route, 6th pass   --        --         --         --        776     --          0fa8e6b
015    qinling_sxr     hold after GR     +1.9      0.0        +11.8      0         --      --          4b45c3d
015    qinling_sxr     route, 64 passes  -18.3     -267.3     +2.3       --        2       4,547.4     4b45c3d
016    sxr_slice       sign-off          +95.1     0.0        +14.4      0         0       1,551.1     f5a0508
016    qinling_sxr     repair, tree      -42.4     -4,611.5   -26.4      --        --      --          7e4c088
016    qinling_sxr     hold after GR     -137.2    -18,573.1  -58.0      0         --      --          7e4c088
016    qinling_sxr     route, sign-off   -149.8    -22,109.2  -3.4       --        0       4,683.0     7e4c088
017    qinling_sxr     repair, tree      -44.1     -4,461.0   +12.6      --        --      --          9ced7b1
017    qinling_sxr     hold after GR     -144.2    -10,164.7  +5.5       0         --      --          9ced7b1
017    qinling_sxr     route, sign-off   -109.1    -9,260.1   +3.2       --        1       4,422.9     9ced7b1
018    qinling_sxr     route (rebuilt)   --        --         --         --        1       --          c606ddb
018    qinling_sxr     ECO repair, est.  -36.4     -2,410.9   +5.1       --        --      --          c606ddb
019    qinling_sxr     ECO routed, s-o   -155.8    -13,459.4  +4.9       --        0       4,426.4     b9857a5
020    sxr_slice       sign-off          +95.1     0.0        +14.4      0         0       1,551.1     223b030
020    qinling_sxr     hold after GR, A  -144.2    -10,164.7  +5.5       0         --      --          223b030
020    qinling_sxr     hold after GR, B  +21.3     0.0        +12.4      0         --      --          d73f641
020    qinling_sxr     hold after GR, C  +20.2     0.0        +12.0      0         --      --          d73f641
020    qinling_sxr     route, extracted  -44.0     -52.6      +6.7       --        1       --          d73f641
020    qinling_sxr     ECO routed, s-o   -6.3      -7.4       +6.7       --        0       4,429.7     c1c01ad
020    qinling_sxr     ECO routed, s-o   +0.6      0.0        +7.4       --        0       4,429.8     44c35fe
021    qinling_sxr     ECO routed, s-o   +1.1      0.0        +6.3       --        0       4,429.9     4c13999
021    qinling_sxr     GR, M7 10.8 um    -19.9     -396.9     -26.2      congest.  --      --          4c13999
022    sxr_slice       route, die 95.04  +64.9     0.0        +12.9      0         0       1,595.0     98c39c9
022    qinling_sxr     repair, tree      -35.6     -1,009.8   -29.1      --        --      --          98c39c9
022    qinling_sxr     GR, before rep.   -47.9     -393.5     -24.7      0         --      --          98c39c9
023    sxr_slice       sign-off          +64.9     0.0        +12.9      0         0       1,547.8     c22e1cf
023    qinling_sxr     repair, tree      -35.2     -1,009.0   +14.8      --        --      --          c22e1cf
023    qinling_sxr     GR, after repair  +17.0     0.0        +4.1       0         --      --          2ccaf29
023    qinling_sxr     hold after GR     +20.1     0.0        +12.4      0         --      --          2ccaf29
023    qinling_sxr     route, extracted  -20.6     -40.5      +5.9       --        4       --          2ccaf29
023    qinling_sxr     ECO routed, s-o   -19.8     -21.5      +4.9       --        0       4,423.0     2ccaf29
=====  ==============  ================  ========  =========  =========  ========  ======  ==========  ========
