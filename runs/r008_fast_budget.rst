r008: the 1.0 GHz revision timed at 952.4 ps, and the plan of the rounds
========================================================================

Before the first round of the 1.05 GHz revision, the 1.0 GHz revision's final database was timed at 952.4 ps with its own extraction, at SS, with 31.25 ps of setup uncertainty (``make fast-budget``, which runs ``scripts/endpoint_budget.tcl`` on ``build/fast/start``). The script lists every setup endpoint under the 20 ps aim by group, counts how many of those endpoints' worst paths pass through each cell, and for the 60 most shared cells measures what a swap to the SLVT twin gives back, summed over all endpoints under the aim.

.. code-block:: text

   endpoints under the margin: 302, slack missing to the margin in all: 4843.4 ps
   worst setup slack: -26.7 ps at u_stream_front.g_lane[4].u_lane.q3_value[11]$_DFF_P_/D

Endpoints by group
------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Under 20 ps
     - Lanes
     - Worst (ps)
     - Missing to 20 ps, summed (ps)
     - From 20 to 40 ps
   * - Q3 values (``q3_value``)
     - 223
     - 29
     - -26.7
     - 2,905.8
     - 290
   * - Q1 products (``q1_product``)
     - 61
     - 31
     - -26.4
     - 1,758.6
     - 23
   * - other quantizer (``q1_large``)
     - 16
     - 16
     - -4.7
     - 172.3
     - 11
   * - statistics counters
     - 2
     - 
     - +13.8
     - 6.8
     - 1
   * - stall loop
     - 0
     - 
     - +20.5
     - 
     - 2
   * - SRAM read
     - 0
     - 
     - +29.4
     - 
     - 1
   * - ports
     - 0
     - 
     - +62.6
     - 
     - 0

The Q3 paths start at ``q2_sticky`` (159 endpoints), ``q2_sign`` (47) and ``q2_magnitude`` (11) and run through the zero-point add, eleven FAx1 cells in a ripple, into a NOR2x1 that drives 16 loads. The Q1 paths start at ``order_field[1]`` (29 endpoints), at a lane's ``sample`` (25) or at ``order_field[0]`` (4). The ``order_field`` paths share an INVx6 (``rebuffer2306``, on 51 of the 302 paths) and an OR2x6 (``remap4883``, on 28) before they fan out to the lanes. Within one lane, the cells of the Q3 add are shared by 18 to 22 endpoints. Of the 2,182 cells on the paths, 766 are FAx1, which has no larger size.

.. code-block:: text

   cell             master             paths  delay_ps  gain_ps  groups
   rebuffer2306     INVx6_ASAP7_75t_L     51      16.5     28.4  q1_product,q3_value,quantizer_other
   remap4883        OR2x6_ASAP7_75t_L     28      35.6    152.7  q1_product,q3_value,quantizer_other
   _056091_         OR4x1_ASAP7_75t_L     22      50.4    168.6  q3_value
   _077201_         FAx1_ASAP7_75t_L      22      45.0    153.9  q3_value
   _082381_         FAx1_ASAP7_75t_L      22      45.5    153.8  q3_value

Estimates
---------

A swap to the SLVT twin keeps the cell's footprint and pins, so it moves nothing and reroutes nothing, and on the shared cells above it gave back 100 to 170 ps summed over the 18 to 22 endpoints of a lane, or 5 to 8 ps an endpoint. A lane that misses 20 ps by up to 47 ps needs about six to ten swaps on its shared cells.

.. list-table::
   :header-rows: 1

   * - Group
     - Lever
     - Estimated instances
   * - Q3 values
     - SLVT twins on each lane's zero-point add and the OR tree ahead of it. Sizing the NOR2x1 that drives 16 loads moves it and reroutes its nets, and is kept for a later round.
     - 200 to 290
   * - Q1 products
     - SLVT twins on the shared ``order_field`` fan-out first, then on each lane's FAx1 product tree
     - 90 to 150
   * - other quantizer
     - mostly served by the shared fan-out
     - under 10
   * - statistics counters
     - SLVT twins on the increment of counters 2 and 5
     - under 5
   * - stall loop, SRAM read, ports
     - none. The stall loop stands at +20.5 ps and must not lose it.
     - 0

The estimate of 300 to 450 threshold swaps is under 1% of the base's instances, against the budget of 2,398, so round 1 uses threshold swaps alone, weighted by the slack that each cell's endpoints miss, and keeps sizing and buffering in reserve.

Hold at the SRAM pins needs a round of its own. At FF, three SRAM pins are under the 5 ps margin (bank 7 ``waddr_in[0]`` at +1.4 ps, bank 5 ``wdata_in[50]`` and ``wdata_in[56]`` at +4.0 and +4.3 ps), and 16 SRAM pins on 8 nets are under the round's aim of 8 ps. The only other endpoint under 5 ps is ``scan_in[7]`` into a Benes network scan input, at +1.5 ps. One delay cell ahead of each net's SRAM pins serves, so round 2 is estimated at about ten added cells.

These figures are the flow's own timing. Sign-off read the SRAM write pins of the 1.0 GHz revision at 1.6 to 3.3 ps of hold and its worst setup at 1000 ps 6 ps better than the flow did (record r007).
