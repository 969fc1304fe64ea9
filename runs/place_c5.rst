Placement at five channels
==========================

The first synthesis counted 26,036 cells at ``C1`` = 4 and 29,579 at
``C1`` = 5. A trial placement at four channels on the designed floorplan
met the slow corner with room to spare. Its worst paths ran from the
register file into the layer-1 sums, where each weight bit fans out to the
product terms of its channel::

   slack      start          end
   0.766      u_regs         u_layer1

With the slack in hand and about 30,000 cells expected as placed, the
fifth channel was added. The placement at ``C1`` = 5 holds 33,891 logic
cells before the clock tree and hold repair (43,952 taps aside), at 46.04%
starting utilization and 48% after repair. Its worst paths now start at
the window register, which drives nine taps into every channel::

   slack      start          end            path
   1.152      u_window       u_layer1       u_window.win_pix[8] -> u_layer1.g_channel[1].pair_sum[0][15]
   1.205      u_row_delay    u_output       u_row_delay.d_cf[3] -> u_output.result_data[15]
   1.279      u_regs         u_layer1       u_regs.g_word[9].value[3] -> u_layer1.g_channel[0].pair_sum[4][13]

.. list-table::
   :header-rows: 1

   * - figure
     - ``C1`` = 4
     - ``C1`` = 5
   * - cells after synthesis
     - 26,036
     - 29,579
   * - worst setup slack at placement, ss_100C_1v60
     - 0.766 ns
     - 1.152 ns
   * - total negative slack
     - 0
     - 0
   * - trial global route overflow
     - 0
     - 3 tracks

The timing includes scan flip-flops, the inferred clock gates, 5% OCV, the
6% aging derate and 0.375 ns of setup uncertainty, with ideal clocks. Hold
was not judged at this stage. The three overflowed tracks of the trial
route lie at the mouths of the channels between the north macros.
