First placement
===============

The RTL as it stood before its freeze (twelve files, the port gating of the reset synchronizer not yet
split off) was taken through synthesis, floorplan, scan, global placement, stitching, repair_design and
detailed placement on the 204.12 x 136.08 um outline. Timing is at SS with 5% OCV, 27 ps of setup
uncertainty, ideal clocks and placement parasitics. No timing repair runs at this stage.

Results
-------

The flow ran clean to detailed placement, with no overflow at global route. Setup misses by 236 ps at
1,702 endpoints. The misses come from logic depth rather than wire, since the worst paths have 28 to 33
stages and the global route adds only 35 ps.

::

    [INFO GPL-1014] Final placement area: 9650.64 (+11.30%)
    [INFO GRT-0096] Final congestion report:
    Total          5071784        869125           17.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 614200 um

==================================  ==================  ==========  ========  ====================================
Start unit to end unit              Failing endpoints   Worst (ps)  Stages    Worst path
==================================  ==================  ==========  ========  ====================================
u_line_dir to u_miss_table          480                 -236.1      33        allocate_line to entry_pending_q
u_line_dir to u_line_dir            315                 -232.9      33        allocate_line to line_state_q
u_ingress to u_line_dir             814                 -200.1      28        head to line_queued_q
u_ingress to u_ingress              5                   -184.5      28        head to count_q
u_ingress to u_line_buffer          3                   -179.9      29        head to w2_first_q
fill_rsp_id to u_return             8                   -164.2      20        fill_rsp_id to line_first_q
u_line_dir to u_line_buffer         15                  -126.3      27        drain_line_address to wen_in
rst_n to the port gates             6                   -29.1       11        rst_n to stat_ecc_corrected
==================================  ==================  ==========  ========  ====================================

The density map shows the south band (directory and miss table) full and the north band half empty in
its east part, so the register files stand too far south.

Decision
--------

The register files are moved north (run 02). The paths above go back to the RTL: the directory's
allocation and drain decisions reach the miss table and its own state through 30 stages, the W1 compare
and update take 28, and fill_rsp_id is decoded before its port register. The reset paths to the port
gates share the reset tree of every register.

Hold after the clock tree, the clock tree itself, routing and sign-off were not checked here.
