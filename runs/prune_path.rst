Prune path on the routed block
=============================

The prune cycle was the path that the plan expected to bind: the rank count of each candidate from the registered
pairwise comparisons, the slot assignment, the copy-select fan-out to every copied register of a path and the copy
multiplexer. It was timed on the routed base revision (RTL of commit "Keep the reset synchronizers' test-mode bypass
as its own cells", the routed database of the second whole sign-off run) at SS with the flow's own extraction, from
all 66 comparison registers of the sorter (``LIST_SIZE`` = 6 gives 12 candidates).

.. code-block:: text

   Startpoint: u_engine.u_sorter.precedes[45]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_engine.u_llr_store.g_stage[5].leaf_g_word[2]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout  Delay   Time   Description
   -------------------------------------------------------------
             0.0    0.0   clock clk (rise edge)
           291.0  291.0   clock network delay (propagated)
             0.0  291.0 ^ u_engine.u_sorter.precedes[45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        5   98.4  389.4 v u_engine.u_sorter.precedes[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        3   25.7  415.1 ^ rebuffer4618/Y (INVx2_ASAP7_75t_SL)
        1   31.6  446.7 v _051351_/CON (FAx1_ASAP7_75t_SL)
        1   28.9  475.6 ^ _051351_/SN (FAx1_ASAP7_75t_SL)
        1   35.9  511.4 v _051352_/CON (FAx1_ASAP7_75t_SL)
        1   20.8  532.2 ^ _051352_/SN (FAx1_ASAP7_75t_SL)
        1   18.9  551.1 v _051353_/Y (INVx1_ASAP7_75t_SL)
        1   36.8  587.9 ^ _051361_/CON (FAx1_ASAP7_75t_SL)
        4   85.6  673.4 v _051363_/SN (FAx1_ASAP7_75t_SL)
        3   42.9  716.4 v _051653_/Y (AND3x1_ASAP7_75t_L)
        1   35.2  751.6 v _051657_/Y (OA21x2_ASAP7_75t_L)
        4   31.7  783.2 ^ _051695_/Y (INVx2_ASAP7_75t_SL)
        8   37.5  820.7 v rebuffer3275/Y (INVx4_ASAP7_75t_SL)
       17   61.6  882.3 ^ rebuffer3306/Y (INVx2_ASAP7_75t_SL)
        4   41.7  923.9 v rebuffer3311/Y (INVx2_ASAP7_75t_L)
       17   67.9  991.9 ^ rebuffer3312/Y (INVx2_ASAP7_75t_L)
        3   52.5 1044.4 v rebuffer3313/Y (INVx1_ASAP7_75t_SL)
       16   63.1 1107.5 ^ rebuffer3316/Y (INVx2_ASAP7_75t_L)
        1   63.2 1170.8 ^ _053640_/Y (OA22x2_ASAP7_75t_R)
        1   46.9 1217.7 ^ _053641_/Y (OA331x1_ASAP7_75t_R)
        1   49.4 1267.1 ^ _053642_/Y (OA331x1_ASAP7_75t_R)
        1   17.6 1284.7 v _053643_/Y (INVx1_ASAP7_75t_R)
        1   49.2 1333.9 v _053644_/Y (AO221x1_ASAP7_75t_R)
             0.0 1334.0 v u_engine.u_llr_store.g_stage[5].leaf_g_word[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 1334.0   data arrival time
          1250.0 1250.0   clock clk (rise edge)
           252.9 1502.9   clock network delay (propagated)
           -30.0 1472.9   clock uncertainty
            13.8 1486.7   clock reconvergence pessimism
                 1486.7 ^ u_engine.u_llr_store.g_stage[5].leaf_g_word[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -15.4 1471.3   library setup time
                 1471.3   data required time
   -------------------------------------------------------------
                 1471.3   data required time
                 -1334.0   data arrival time
   -------------------------------------------------------------
                  137.4   slack (MET)

The comparisons moved into the leaf cycle, so the prune cycle holds about 1,040 ps of logic and meets the period
with 137 ps to spare. The rank count is a tree of full adders (about 280 ps), and the select fan-out takes six
levels of buffers and inverters (about 330 ps) before the copy multiplexer. The worst path of the block is not this
one: the whole run's worst setup slack is given in the sign-off record.
