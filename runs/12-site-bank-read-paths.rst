.. ===========================================================================
.. 12-site-bank-read-paths.rst : the planned paths from bank read data
.. ===========================================================================

============================================
Run 12: paths from bank read data (R13, R14)
============================================

The paths that the design review named, R13 (the leaf-full AND registered as
eight local terms) and R14 (the allocate decision registered beside the state
bits with both candidate pointers), were timed on the routed site of run 10
(layout of commit 263618e) at the slow corner in the functional mode, with
the flow's extracted parasitics, propagated clocks, 5 % derates and 0.25 ns
setup uncertainty. The script was a short timer session
(``report_checks -to`` the named registers); sign-off's own run gives the
design's worst setup slack, +0.316 ns, on another path.

The results are given in the following table.

=========================================  ================================  ========
Path                                       Worst endpoint                    Slack
=========================================  ================================  ========
bank 3 read data to a full term (R13)      ``u_level3.full_terms[0]``        +0.551
bank 0 read data to a candidate pointer    ``u_path.l1_pointer_read[8]``     +0.535
(R14)
bank 1 read data to its own enable         ``u_bank1.u_macro/A_MEN``         +0.375
(one-cycle update)
=========================================  ================================  ========

The R13 path: the macro's clock-to-output, a buffer, an inverter, an
AOI and a four-input AND into the term register.

::

      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock clk (rise edge)
      1.319    1.319   clock network delay (propagated)
      0.000    1.319 ^ u_bank3.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.760    8.079 ^ u_bank3.u_macro/A_DOUT[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.198    8.277 ^ rebuffer918/X (sg13g2_buf_2)
      0.107    8.384 v _08288_/Y (sg13g2_inv_1)
      0.135    8.519 ^ _12878_/Y (sg13g2_a22oi_1)
      0.309    8.828 ^ _12879_/X (sg13g2_and4_1)
      0.000    8.828 ^ u_level3.full_terms[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
               8.828   data arrival time
   
      8.700    8.700   clock clk (rise edge)
      1.201    9.901   clock network delay (propagated)
     -0.250    9.651   clock uncertainty
      0.052    9.703   clock reconvergence pessimism
               9.703 ^ u_level3.full_terms[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     -0.324    9.379   library setup time
               9.379   data required time
   -----------------------------------------------------------
               9.379   data required time
              -8.828   data arrival time
   -----------------------------------------------------------
               0.551   slack (MET)

The one-cycle update path, from bank 1's read data through the corrected
state bits to the same bank's memory enable:

::

   Startpoint: u_bank1.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank1.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock clk (rise edge)
      1.295    1.295   clock network delay (propagated)
      0.000    1.295 ^ u_bank1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.813    8.109 ^ u_bank1.u_macro/A_DOUT[34] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.088    8.196 v _08535_/Y (sg13g2_nand2b_2)
      0.064    8.260 ^ _08536_/Y (sg13g2_nand2b_2)
      0.056    8.317 v _08539_/Y (sg13g2_nor2b_2)
      0.063    8.380 ^ _08545_/Y (sg13g2_nand2_2)
      0.166    8.546 ^ rebuffer3102/X (sg13g2_buf_4)
      0.132    8.678 ^ _09395_/Y (sg13g2_nand2b_1)
      0.082    8.761 v _09396_/Y (sg13g2_nand2b_2)
      0.135    8.895 v hold4214/X (sg13g2_buf_1)
      0.000    8.895 v u_bank1.u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)
               8.895   data arrival time
      8.700    8.700   clock clk (rise edge)
      1.140    9.840   clock network delay (propagated)
     -0.250    9.590   clock uncertainty
      0.155    9.745   clock reconvergence pessimism
               9.745 ^ u_bank1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     -0.475    9.271   library setup time
               9.271   data required time
   -----------------------------------------------------------
               9.271   data required time
              -8.895   data arrival time
   -----------------------------------------------------------
               0.375   slack (MET)

Not run: the same paths at sign-off's own extraction, which reads
about 6.5 % less capacitance than the flow's.
