// The configuration words are timed into clk with a setup multicycle of 2,
// which holds only while nothing in clk loads from a word at the first edge
// after it changes. aresetn clears the words at any time instead, so after
// it the east port must fall silent before a cleared word can reach it.
module config_static #(
  parameter int WORDS = 27
) (
  input logic clk,
  input logic aresetn,
  input logic test_enable,
  input logic cfg_enable,
  input logic enable,
  input logic pipe_valid,
  input logic north_row_end,
  input logic pix_out_valid
);

  // protected words
  logic [32*WORDS+4:0] words;

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_slot
    assign words[32*slot +: 32] = u_regs.g_word[slot].value;
  end
  assign words[32*WORDS +: 5] = u_regs.cfg_rq;

  // aresetn assertions
  int unsigned areset_count = 0;
  realtime     areset_time = -1.0;

  always @(negedge aresetn) begin
    areset_count++;
    areset_time = $realtime;
  end

  // test mode opens the gates of the words, which then load on every aclk
  // edge, so changes next to it are left to the shift mode's constraints
  int unsigned test_count = 0;

  always @(posedge test_enable) test_count++;

  property quiet_at_write(logic busy);
    @(posedge clk) $changed(words) && !$changed(areset_count) && !$changed(test_count) && !test_enable
      && !$past(test_enable) |-> !busy;
  endproperty

  property quiet_after_write(logic busy);
    @(posedge clk) $changed(words) && !$changed(areset_count) && !$changed(test_count) && !test_enable
      && !$past(test_enable) |=> !busy;
  endproperty

  // changes by a write
  int unsigned write_changes = 0;
  int unsigned other_changes = 0;

  always @(posedge clk)
    if ($sampled(words) != $past(words)) begin
      if ($sampled(areset_count) != $past(areset_count) || $sampled(test_count) != $past(test_count)
          || $sampled(test_enable) || $past(test_enable))
        other_changes++;
      else
        write_changes++;
    end

  // the first edge after a write, whose loads the multicycle leaves open,
  // and the one after it
  written_while_enabled: assert property (quiet_at_write(enable))
    else $error("config_static: a protected word changed with the core enabled");

  written_before_enabled: assert property (quiet_after_write(enable))
    else $error("config_static: the core was enabled one edge after a protected word changed");

  written_under_pixels: assert property (quiet_at_write(pipe_valid))
    else $error("config_static: a protected word changed with a pixel in the pipe");

  written_before_pixels: assert property (quiet_after_write(pipe_valid))
    else $error("config_static: a pixel entered the pipe one edge after a protected word changed");

  written_under_north: assert property (quiet_at_write(north_row_end))
    else $error("config_static: a protected word changed as a north word ended a row");

  written_before_north: assert property (quiet_after_write(north_row_end))
    else $error("config_static: a north word ended a row one edge after a protected word changed");

  // clk edges since aresetn asserted, until ENABLE is set again. An
  // assertion in the time step of an edge counts from the edge after it,
  // whichever process runs first.
  realtime     last_edge = 0.0;
  bit          reset_window = 1'b0;
  int unsigned reset_edges = 0;
  int unsigned reset_windows = 0;
  longint      silent_edges = 0;

  always @(posedge clk) begin
    if (areset_time >= last_edge && areset_time < $realtime) begin
      if (!reset_window) reset_windows++;
      reset_window <= 1'b1;
      reset_edges <= reset_window ? reset_edges + 1 : 1;
    end else if (reset_window) begin
      if (cfg_enable) begin
        reset_window <= 1'b0;
      end else begin
        reset_edges <= reset_edges + 1;
      end
    end
    if (reset_window && reset_edges >= 4) silent_edges++;
    last_edge = $realtime;
  end

  east_after_areset: assert property (@(posedge clk)
    reset_window && reset_edges >= 4 |-> !pix_out_valid)
    else $error("config_static: pix_out_valid high at clk edge %0d after aresetn", reset_edges);

  final
    $display("CONFIG_STATIC %0d word changes by writes, %0d by aresetn or test mode, %0d aresetn windows, %0d silent east edges checked",
             write_changes, other_changes, reset_windows, silent_edges);
endmodule

// the valid bits of the pixel pipe, stage by stage, and the north fills'
// row ends, which compare against FRAME_LINES
bind ipp config_static u_config_static (
  .clk           (clk),
  .aresetn       (aresetn),
  .test_enable   (scan_en | test_mode),
  .cfg_enable    (u_regs.cfg_enable),
  .enable        (u_enable_sync.q),
  .pipe_valid    (u_frame.w_valid || u_frame.w_flush
                  || (u_correct.valid_stage != '0) || (u_correct.flush_stage != '0)
                  || u_window.emit || u_window.e_valid
                  || (u_lag.stage_valid != '0) || u_lag.update_write
                  || (u_row_delay.stage_valid != '0) || u_row_delay.d_valid
                  || u_layer1.valid_products || u_layer1.valid_sum || u_layer1.h_valid
                  || u_layer2.valid_products || u_layer2.valid_sum || u_layer2.r_valid
                  || u_output.valid_result || u_output.pix_out_valid),
  .north_row_end ((u_lag.in_keep && u_lag.fill_word == 10'd767)
                  || (u_cal_fifo.keep && u_cal_fifo.fill_position[10:0] == 11'd1535)),
  .pix_out_valid (pix_out_valid)
);
