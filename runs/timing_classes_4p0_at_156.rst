Failing endpoints at 6.410 ns
========================================

Written by flow/timing_classes.py from build/before/classes. Cause rules, first that holds: port budget,
gate enable, skew (launch later than capture by the missing slack), select fanout (a net of
16 loads or more), wire (600 um or more cell to cell), logic depth.

Setup at the slow corner: 275 failing endpoints, worst -0.429 ns, total -42.213 ns
----------------------------------------------------------------------------------

By unit of the endpoint
~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  ========  ========
unit               endpoints  worst ns  total ns
=================  =========  ========  ========
register file      15         -0.429    -2.712  
boundary           63         -0.382    -9.372  
detector           97         -0.306    -17.221 
rotator            48         -0.263    -7.491  
back-substitution  4          -0.243    -0.607  
solver control     6          -0.231    -0.964  
soft output        3          -0.210    -0.380  
row builder        9          -0.209    -1.050  
correlator         16         -0.206    -1.418  
top                14         -0.183    -0.998  
=================  =========  ========  ========

By cause
~~~~~~~~

===========  =========  ========  ========
cause        endpoints  worst ns  total ns
===========  =========  ========  ========
wire         65         -0.429    -14.628 
logic depth  79         -0.382    -17.055 
port budget  3          -0.210    -0.380  
skew         127        -0.192    -10.086 
gate enable  1          -0.064    -0.064  
===========  =========  ========  ========

Worst 25 endpoints
~~~~~~~~~~~~~~~~~~

======  ===========  ==============================================  ================================================  =======  =====  ====  ======
slack   cause        startpoint                                      endpoint                                          skew ns  cells  um    fanout
======  ===========  ==============================================  ================================================  =======  =====  ====  ======
-0.429  wire         u_eq_solver.u_back_subst.rd_row[0]$_DFFE_PP_/Q  u_eq_solver.u_regfile.rd_data[39]$_DFF_P_/D       +0.145   14     1314  8     
-0.382  logic depth  u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m3_product[30]$_DFF_P_/D   +0.147   29     474   7     
-0.375  wire         u_eq_solver.u_back_subst.rd_col[2]$_DFFE_PP_/Q  u_eq_solver.u_regfile.rd_data[37]$_DFF_P_/D       +0.150   13     1478  8     
-0.351  logic depth  u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m3_product[21]$_DFF_P_/D   +0.143   29     440   7     
-0.312  wire         u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m1_product[30]$_DFF_P_/D   +0.215   37     812   7     
-0.306  logic depth  u_viterbi.prep_step[0]$_SDFFE_PP0P_/Q           u_viterbi.operand_b1[14]$_DFF_P_/D                +0.182   39     388   6     
-0.299  wire         u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m1_product[28]$_DFF_P_/D   +0.215   37     767   8     
-0.299  wire         u_viterbi.operand_b0[13]$_DFF_P_/Q              u_viterbi.product0[29]$_DFF_P_/D                  +0.194   30     717   7     
-0.295  wire         u_viterbi.amplitude_shift[3]$_DFF_P_/Q          u_viterbi.term_u0[31]$_DFF_P_/D                   +0.157   35     659   6     
-0.291  wire         u_viterbi.operand_b0[13]$_DFF_P_/Q              u_viterbi.product0[31]$_DFF_P_/D                  +0.194   30     716   7     
-0.290  logic depth  u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m3_product[28]$_DFF_P_/D   +0.147   28     483   7     
-0.286  logic depth  u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m3_product[29]$_DFF_P_/D   +0.148   28     467   7     
-0.283  wire         u_eq_solver.u_back_subst.rd_col[2]$_DFFE_PP_/Q  u_eq_solver.u_regfile.rd_data[42]$_DFF_P_/D       +0.193   13     1233  8     
-0.279  wire         u_viterbi.index_b[0]$_SDFF_PP0_/Q               u_viterbi.mu[2][21]$_DFF_P_/D                     +0.120   33     947   7     
-0.277  logic depth  u_viterbi.prep_step[0]$_SDFFE_PP0P_/Q           u_viterbi.operand_b1[10]$_DFF_P_/D                +0.183   39     444   7     
-0.277  wire         u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m1_product[31]$_DFF_P_/D   +0.215   37     807   7     
-0.276  logic depth  u_viterbi.prep_step[0]$_SDFFE_PP0P_/Q           u_viterbi.operand_b1[6]$_DFF_P_/D                 +0.182   39     491   7     
-0.275  wire         u_viterbi.amplitude_shift[0]$_DFF_P_/Q          u_viterbi.term_u1[31]$_DFF_P_/D                   +0.155   35     601   8     
-0.273  wire         u_viterbi.operand_b0[13]$_DFF_P_/Q              u_viterbi.product0[30]$_DFF_P_/D                  +0.194   29     706   7     
-0.272  logic depth  u_viterbi.prep_step[0]$_SDFFE_PP0P_/Q           u_viterbi.operand_b1[13]$_DFF_P_/D                +0.180   39     474   7     
-0.272  logic depth  u_viterbi.prep_step[0]$_SDFFE_PP0P_/Q           u_viterbi.operand_b0[0]$_DFF_P_/D                 +0.183   37     424   7     
-0.265  logic depth  u_viterbi.prep_step[0]$_SDFFE_PP0P_/Q           u_viterbi.operand_b1[8]$_DFF_P_/D                 +0.181   38     400   7     
-0.264  logic depth  u_viterbi.amplitude_shift[0]$_DFF_P_/Q          u_viterbi.term_u1[30]$_DFF_P_/D                   +0.155   35     600   8     
-0.263  wire         u_eq_solver.u_back_subst.busy$_SDFFE_PP0P_/Q    u_eq_solver.u_rotator.product_q[0][29]$_DFF_P_/D  +0.144   31     966   7     
-0.263  wire         u_eq_solver.u_boundary.valid[10]$_SDFF_PP0_/Q   u_eq_solver.u_boundary.m1_product[25]$_DFF_P_/D   +0.215   36     759   8     
======  ===========  ==============================================  ================================================  =======  =====  ====  ======

Hold at the slow corner: 0 failing endpoints, worst +0.000 ns, total +0.000 ns
------------------------------------------------------------------------------

Hold at the fast corner: 0 failing endpoints, worst +0.000 ns, total +0.000 ns
------------------------------------------------------------------------------

