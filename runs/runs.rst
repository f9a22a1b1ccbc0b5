.. ============================================================================
.. runs.rst: table of runs
.. ============================================================================

=========
Run table
=========

Each run that decided something is listed below, newest last, with a record
of its own where one exists. WNS and TNS are setup slack at the slow corner in
functional mode, hold is the worst hold slack, overflow is global-route
overflow and DRC the router's violation count. A dash means the stage did not
produce the figure. The file ``signoff.csv`` beside this table is written by
the sign-off command (``signoff run --record``) from the recorded run, and
later runs are compared with it.

==========  ==================  =========  ==========  ========  ========  =====  ===================  ======================
Date        Stage reached       WNS (ns)   TNS (ns)    Hold      Overflow  DRC    Cell area (um2)      Record
==========  ==================  =========  ==========  ========  ========  =====  ===================  ======================
2026-12-23  synthesis, 4 pairs  --         --          --        --        --     771,137              trial_synthesis.rst
2026-12-23  synthesis, 3 pairs  -2.72      -2,708      --        --        --     627,675              trial_synthesis.rst
2026-12-23  placement, 3 pairs  +0.68      0.00        -0.68     --        --     1,548,486 (design)   placed_trial.rst
2026-12-24  routed, signed off  +0.69      0.00        +0.046    0         0      848,898              first_full_signoff.rst
2026-12-24  routed, signed off  +0.57      0.00        +0.049    2         0      849,125              fixed_outline_signoff.rst
2026-12-24  routed, recorded    +0.58      0.00        +0.051    0         0      849,090              recorded_signoff.rst
2026-12-24  SIGNOFF PASS        +0.58      0.00        +0.051    0         0      849,090              recorded_signoff.rst
2026-12-24  idle check, 3 wins  +0.58      0.00        +0.051    0         0      849,090              power_engines.rst
2026-12-24  routed, clock root  +0.70      0.00        +0.044    0         0      850,750              clock_root.rst
2026-12-24  routed, crossings   --         --          --        0         0      --                   reset_select.rst
2026-12-24  SIGNOFF PASS        +0.70      0.00        +0.044    0         0      850,750              closure_signoff.rst
2026-12-24  release 1.0         +0.70      0.00        +0.044    0         0      850,750              release_1_0.rst
2026-12-24  synthesis, gated    --         --          --        --        --     686,985 (4 pairs)    register_gates.rst
2026-12-24  routed, 4 pairs     +0.60      0.00        +0.067    1         0      951,834              four_pairs_signoff.rst
2026-12-24  sign-off FAIL       +0.62      0.00        +0.039    1         0      951,834              four_pairs_signoff.rst
2026-12-24  routed, recorded    +0.65      0.00        +0.043    1         0      953,469              four_pairs_signoff.rst
2026-12-24  release 2.0         +0.65      0.00        +0.043    1         0      953,469              release_2_0.rst
2026-12-25  ECO A, 3 gates      +0.69      0.00        +0.063    --        0      --                   eco_release_2_1.rst
2026-12-25  ECO B, proved       +0.08      0.00        +0.063    --        0      --                   eco_release_2_1.rst
2026-12-25  ECO C, 20 buffers   +0.23      0.00        +0.063    --        0      --                   eco_release_2_1.rst
2026-12-25  ECO D, FAIL         +0.65      0.00        +0.043    --        0      954,745              eco_release_2_1.rst
2026-12-25  ECO E, fanout       +0.65      0.00        +0.043    --        0      --                   eco_release_2_1.rst
2026-12-25  release 2.1         +0.65      0.00        +0.043    --        0      954,763              release_2_1.rst
2026-12-25  trial 1, no spares  +0.73      0.00        +0.067    0         0      942,700              release_3_0.rst
2026-12-25  sign-off FAIL       +0.73      0.00        +0.067    0         0      942,700              release_3_0.rst
2026-12-25  trial 2, spares     +0.90      0.00        +0.069    0         0      955,918              release_3_0.rst
2026-12-25  routed, recorded    +0.91      0.00        +0.048    0         0      953,601              release_3_0.rst
2026-12-25  release 3.0         +0.91      0.00        +0.048    0         0      953,601              release_3_0.rst
2026-12-25  ECO, FAIL           +0.92      0.00        +0.048    --        0      953,601              release_3_1.rst
2026-12-25  ECO, bounded        +0.92      0.00        +0.048    --        0      953,601              release_3_1.rst
2026-12-25  ECO, recorded       +0.92      0.00        +0.048    --        0      953,601              release_3_1.rst
2026-12-25  release 3.1         +0.92      0.00        +0.048    --        0      953,601              release_3_1.rst
2026-12-25  placed, 150 MHz     +0.50      0.00        --        --        --     --                   release_4_0.rst
2026-12-25  routed, 150 MHz     +0.83      0.00        +0.059    0         --     --                   release_4_0.rst
2026-12-25  routed, own leaves  +0.68      0.00        +0.068    0         --     961,308              release_4_0.rst
2026-12-25  sign-off FAIL       +0.61      0.00        +0.061    0         0      968,950              release_4_0.rst
2026-12-25  routed, spare gate  +0.75      0.00        +0.072    0         --     964,753              release_4_0.rst
2026-12-25  recorded, 2 grades  +0.68      0.00        +0.052    0         --     964,753              release_4_0.rst
2026-12-25  release 4.0          +0.68      0.00        +0.052    0         0      964,753              release_4_0.rst
2026-12-25  placed, power RTL    +0.47      0.00        --        --        --     --                   release_5_0.rst
2026-12-25  placed, 5.0 frozen   +0.48      0.00        --        --        --     --                   release_5_0.rst
2026-12-25  routed, 5.0 first    +0.81      0.00        +0.042    0         0      --                   release_5_0.rst
2026-12-26  recorded, 2 grades   +0.74      0.00        +0.042    0         0      967,190              release_5_0.rst
2026-12-26  release 5.0          +0.74      0.00        +0.042    0         0      967,190              release_5_0.rst
==========  ==================  =========  ==========  ========  ========  =====  ===================  ======================
