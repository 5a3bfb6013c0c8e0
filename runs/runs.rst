..
   ==========================================================================
   runs.rst : table of flow runs
   ==========================================================================

==========
Flow runs
==========

Every run that decided something is listed below, with its record. Timing is
at the slow corner (setup) and the fast corner (hold), with the SDC's 5%
derates and uncertainty, at the stage reached: ideal clocks at placement,
propagated clocks and placement parasitics after the tree, global-route
parasitics at global route. The RTL column names the commit of the RTL,
and the record names the flow's.

====  =======  =========  ==========  ==========  ==========  ========  =======  =========  ================================
Run   RTL      Stage      WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC      Cell area  Record
====  =======  =========  ==========  ==========  ==========  ========  =======  =========  ================================
R001  95d0238  placement  -3.512      -3301       -0.061      n/a       n/a      0.966 mm²  ``R001_first_placement``
R002  72c7e06  placement  -1.714      -184.8      -0.046      n/a       n/a      0.919 mm²  ``R002_pipelined_rtl``
R003  4950d0e  placement  -1.942      -119.6      -0.069      n/a       n/a      0.921 mm²  ``R003_R004_mapping``
R004  4950d0e  placement  -1.957      -199.5      -0.225      n/a       n/a      0.970 mm²  ``R003_R004_mapping``
R005  75b06e9  placement  -1.433      -101.7      -0.108      n/a       n/a      0.926 mm²  ``R005_read_tags``
R006  efb2658  placement  -0.673      -11.35      -0.112      n/a       n/a      0.934 mm²  ``R006_rebuild_selects``
R007  efb2658  glob. rt.  -0.254 (1)  -1.32 (1)   0.031 (1)   2,131     n/a      0.934 mm²  ``R007_first_route``
R008  a2d3d8a  glob. rt.  -0.874 (1)  -4.38 (1)   0.035 (1)   469       n/a      0.927 mm²  ``R008_registered_ports``
R009  a2d3d8a  det. rt.   -3.642      -254.4      -0.637      0         0        0.927 mm²  ``R009_channel_strips``
R010  9e83d81  glob. rt.  -1.269      -76.27      -0.124      0         n/a      0.927 mm²  ``R010_frozen_rtl``
R011  9e83d81  final      -2.180 (2)  -113.2      -0.197      0         n/a (3)  0.927 mm²  ``R011_routed``
R011  9e83d81  ECO 1      -0.960 (2)  -17.83      -0.247      0         0        0.927 mm²  ``R011_routed``
R011  9e83d81  ECO 2      -0.632 (2)  -6.292      +0.021      0         0        0.927 mm²  ``R011_routed``
R012  9e83d81  glob. rt.  -1.460      -129.6      -0.302      0         n/a      n/a        ``R013_third_eco_round``
R013  9e83d81  ECO 3      -0.319 (2)  -1.389      +0.020      0         n/a (4)  0.927 mm²  ``R013_third_eco_round``
R014  9e83d81  ECO 4      -0.186 (2)  -0.543      +0.029      0         n/a (5)  0.927 mm²  ``R014_fourth_eco_round``
R015  9e83d81  ECO 5      -0.723 (2)  -2.276      +0.048      0         n/a (5)  0.927 mm²  ``R014_fourth_eco_round``
R016  9e83d81  glob. rt.  -1.460      -129.6      -0.302      0         n/a      0.927 mm²  ``R016_tree_baseline``
R017  2abdc89  tree       -0.363 (1)  -0.900 (1)  +0.039 (1)  698 (6)   n/a      0.943 mm²  ``R017_new_rtl_first_pass``
R018  2abdc89  tree       -0.438 (1)  -1.568 (1)  +0.028 (1)  0 (6)     n/a      0.943 mm²  ``R018_route_balance``
R019  d38c037  tree       -0.421 (1)  -0.541 (1)  +0.041 (1)  n/a       n/a      0.946 mm²  ``R019_clean_build``
R019  d38c037  glob. rt.  -4.445 (7)  n/a         -0.965 (7)  400       n/a      0.946 mm²  ``R020_sram_walls``
R020  1be630b  tree       -0.155 (1)  -3.238 (1)  -0.028 (1)  n/a       n/a      0.946 mm²  ``R020_sram_walls``
R021  1be630b  tree       -0.081 (1)  -0.237 (1)  +0.029 (1)  n/a       n/a      0.946 mm²  ``R021_corridors_build``
R021  1be630b  glob. rt.  -0.841 (7)  n/a         -0.527 (7)  149       n/a      0.946 mm²  ``R021_corridors_build``
R022  1be630b  tree       -0.077 (1)  -0.219 (1)  +0.044 (1)  n/a       n/a      0.946 mm²  ``R022_tree_off_srams``
R022  1be630b  glob. rt.  -0.785      -13.09      +0.036      0         n/a      0.946 mm²  ``R022_tree_off_srams``
R022  1be630b  final      +0.248 (8)  0.000 (8)   +0.015 (8)  0         n/a      0.946 mm²  ``R022_tree_off_srams``
R022  1be630b  final      -0.118 (2)  -0.395      +0.040      0         0        0.946 mm²  ``R022_tree_off_srams``
R023  1be630b  ECO 3      +0.092 (2)  0.000       +0.048      0         n/a (4)  0.946 mm²  ``R023_third_eco_round``
R024  1be630b  final      +0.092 (2)  0.000       +0.048      0         0        0.946 mm²  ``R024_clean_build_release``
R025  1be630b  tree       -0.203 (1)  -0.725 (1)  +0.039 (1)  n/a       n/a      0.946 mm²  ``R025_gate_clones_gap_repeaters``
R025  1be630b  glob. rt.  -0.863      -15.79      +0.046      0         n/a      0.946 mm²  ``R025_gate_clones_gap_repeaters``
R025  1be630b  ECO 3      -2.828 (8)  -8.209 (8)  +0.051 (8)  0         n/a      0.946 mm²  ``R025_gate_clones_gap_repeaters``
R025  1be630b  final      -3.033 (2)  n/a         n/a         0         0        0.946 mm²  ``R025_gate_clones_gap_repeaters``
R026  1be630b  glob. rt.  -0.863      -15.79      +0.046      0         n/a      0.946 mm²  ``R026_eco_diodes_clean_build``
R026  1be630b  ECO 3      +0.104 (8)  0.000 (8)   +0.050 (8)  0         n/a      0.946 mm²  ``R026_eco_diodes_clean_build``
R026  1be630b  final      +0.098 (2)  n/a         +0.036 (2)  0         0        0.946 mm²  ``R026_eco_diodes_clean_build``
R027  1be630b  ECO 3      +0.111 (8)  0.000 (8)   +0.051 (8)  0         n/a      0.946 mm²  ``R027_open_net_last_round``
R027  1be630b  final      -0.054 (2)  n/a         +0.043 (2)  0         0        0.946 mm²  ``R027_open_net_last_round``
R028  1be630b  glob. rt.  -0.863      -15.79      +0.046      0         n/a      0.946 mm²  ``R028_clean_build``
R028  1be630b  ECO 3      +0.072 (8)  0.000 (8)   +0.051 (8)  0         n/a      0.946 mm²  ``R028_clean_build``
R028  1be630b  final      +0.095 (2)  n/a         +0.043 (2)  0         0        0.946 mm²  ``R028_clean_build``
R029  1be630b  glob. rt.  -0.863      -15.79      +0.046      0         n/a      0.946 mm²  ``R029_one_commit_rebuild``
R029  1be630b  final      +0.095 (2)  n/a         +0.043 (2)  0         0        0.946 mm²  ``R029_one_commit_rebuild``
R030  1be630b  tree       -0.036 (1)  n/a         +0.045 (1)  n/a       n/a      0.946 mm²  ``R030_far_registers``
R030  1be630b  glob. rt.  -0.735      -13.13      +0.042      0         n/a      0.946 mm²  ``R030_far_registers``
R030  1be630b  ECO 3      +0.058 (8)  0.000 (8)   +0.050 (8)  0         n/a      0.946 mm²  ``R030_far_registers``
R030  1be630b  final      +0.058 (9)  n/a         +0.050 (9)  0         1        0.946 mm²  ``R030_far_registers``
R030  1be630b  DRC ECO    +0.058 (2)  n/a         +0.050 (2)  0         0        0.946 mm²  ``R030_far_registers``
R031  1be630b  glob. rt.  -0.735      -13.13      +0.042      0         n/a      0.946 mm²  ``R031_one_commit_rebuild``
R031  1be630b  final      +0.058 (2)  n/a         +0.050 (2)  0         0        0.946 mm²  ``R031_one_commit_rebuild``
R032  1be630b  glob. rt.  -0.488      -4.057      +0.050      0         n/a      0.946 mm²  ``R032_grt_layer_capacitance``
R032  1be630b  det. rt.   -0.204 (8)  -1.109 (8)  +0.022 (8)  0         n/a      0.946 mm²  ``R032_grt_layer_capacitance``
R032  1be630b  ECO 3      +0.172 (8)  n/a         n/a         0         n/a      0.946 mm²  ``R032_grt_layer_capacitance``
R032  1be630b  final      +0.015 (2)  n/a         +0.049 (2)  0         0        0.946 mm²  ``R032_grt_layer_capacitance``
R033  1dd447b  final      +0.062 (2)  n/a         +0.051 (2)  0         0 (10)   n/a        ``R033_ctrl_sampling``
R033  1dd447b  DRC ECO    +0.062 (2)  n/a         +0.051 (2)  0         0        n/a        ``R033_ctrl_sampling``
R034  1dd447b  glob. rt.  -0.086      -0.169      +0.046      0         n/a      n/a        ``R034_clean_signoff``
R034  1dd447b  final      +0.062 (2)  n/a         +0.051 (2)  0         0        n/a        ``R034_clean_signoff``
====  =======  =========  ==========  ==========  ==========  ========  =======  =========  ================================

(1) after the tree; R007 and R008 stopped in global routing before its
timing report. (2) from ``signoff run`` on the extracted layout. The DRC
column counts the router's markers after detailed routing up to R010, and
sign-off's DRC markers outside the SRAMs from R011 on. The timing of
R009, R010, R012 and R016 is on global-route parasitics. Cell area is the standard-cell area
at placement, tie and scan cells included. (3) the first R011 sign-off run
was stopped before three of its DRC decks had ended. (4) not ended when
the record was written. R012 has no record of its own; R013's record
gives its figures, and R014's record those of R015. (5) not run. (6) R017
and R018 stopped in global route after its congestion report, before its
timing report. (7) on the global routes before any repair; R019's in a
trial on its tree database, R021's hold from trial O of R020, whose
routes are the same. (8) on the flow's own extraction of the
final database (OpenRCX at 1.12 and 0.88 of nominal capacitance), not
sign-off's; R022's global-route figures are after its repair. (9) from the first ``signoff run`` of R030, before the DRC ECO stage. (10) sign-off's DRC deck reads no marker; routing and LVS fail on one short between a signal and a supply strap. R033's DRC ECO row is the rerun from that stage at commit 0346842, which signs off.
