// Gated memory clock monitor, bound into the bench by make check-gated-clocks
//
// Each probe counts one memory clock pin's changes in every core_clk cycle
// and judges them by the enable that the clock gate latched for that cycle.
// With the enable high the pin must change twice, with it low never.
`timescale 1ns/1ps

module gated_clocks_probe #(
  parameter string PIN    = "",
  parameter string ENABLE = "",
  parameter int    SHOWN  = 3
) (
  input wire core_clk,
  input wire pin,
  input wire enable
);

  // Pin changes, in all and before the last change's time step
  longint  changes = 0;
  longint  changes_before = 0;
  realtime change_step = -1.0;

  // Enable now, and before its last change's time step
  logic    enable_now = 1'bx;
  logic    enable_before = 1'bx;
  realtime enable_step = -1.0;

  always @(pin) begin
    if ($realtime != change_step) begin
      changes_before = changes;
      change_step = $realtime;
    end
    changes++;
  end

  always @(enable) begin
    if ($realtime != enable_step) begin
      enable_before = enable_now;
      enable_step = $realtime;
    end
    enable_now = enable;
  end

  // Open cycle
  bit      open = 1'b0;
  bit      known = 1'b0;
  longint  cycle = 0;
  realtime open_time;
  longint  open_changes;
  logic    open_enable;

  // Counts. Cycles before the enable is first known (the netlist starts
  // unknown) are only counted, and after that an unknown enable is wrong.
  longint startup = 0;
  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;
  longint toggles = 0;
  longint wrong = 0;
  longint low_toggling = 0;
  longint high_missing = 0;

  // A cycle runs up to the next edge's time step. Changes and the enable are
  // taken as they stood before that step, whatever order the simulator runs
  // its events in.
  always @(posedge core_clk) begin
    longint edge_changes;
    logic   edge_enable;
    longint count;
    edge_changes = (change_step == $realtime) ? changes_before : changes;
    edge_enable = (enable_step == $realtime) ? enable_before : enable_now;
    if (open) begin
      count = edge_changes - open_changes;
      if (!known && !$isunknown(open_enable))
        known = 1'b1;
      if (!known) begin
        startup++;
      end else begin
        cycles++;
        toggles += count;
        if (open_enable === 1'b1)
          enabled++;
        if ($isunknown(open_enable)) begin
          unknown++;
          wrong++;
        end else if (open_enable === 1'b1 && count != 2) begin
          high_missing++;
          wrong++;
        end else if (open_enable === 1'b0 && count != 0) begin
          low_toggling++;
          wrong++;
        end else begin
          count = -1;
        end
        if (count >= 0 && wrong <= SHOWN)
          $display("GATED_WRONG %s cycle=%0d time_ns=%.3f %s=%b toggles=%0d", PIN, cycle, open_time,
                   ENABLE, open_enable, count);
      end
    end
    open = 1'b1;
    cycle++;
    open_time = $realtime;
    open_changes = edge_changes;
    open_enable = edge_enable;
  end

  // The last, open cycle is not judged
  final
    $display("GATED_PIN %s enable=%s startup=%0d cycles=%0d enabled=%0d unknown=%0d toggles=%0d wrong=%0d low_toggling=%0d high_missing=%0d",
             PIN, ENABLE, startup, cycles, enabled, unknown, toggles, wrong, low_toggling, high_missing);

endmodule


module gated_clocks_monitor (
  input wire core_clk
);

  // Memory clock pins and their enables, by path in the flat netlist. A
  // missing path ends the build, and scripts/check_gated_clocks.py names the
  // pin from the lines of its instance, so keep one instance a pin.
  gated_clocks_probe #(.PIN("u_inbuf0.u_macro/clk"), .ENABLE("ce_in")) u_inbuf0 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_inbuf0.u_macro .clk),
    .enable   (evd_tb.dut.\u_inbuf0.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_inbuf1.u_macro/clk"), .ENABLE("ce_in")) u_inbuf1 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_inbuf1.u_macro .clk),
    .enable   (evd_tb.dut.\u_inbuf1.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_covbank0.u_macro/clk"), .ENABLE("ce_in")) u_covbank0 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_covbank0.u_macro .clk),
    .enable   (evd_tb.dut.\u_covbank0.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_covbank1.u_macro/clk"), .ENABLE("ce_in")) u_covbank1 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_covbank1.u_macro .clk),
    .enable   (evd_tb.dut.\u_covbank1.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_covbank2.u_macro/clk"), .ENABLE("ce_in")) u_covbank2 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_covbank2.u_macro .clk),
    .enable   (evd_tb.dut.\u_covbank2.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_covbank3.u_macro/clk"), .ENABLE("ce_in")) u_covbank3 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_covbank3.u_macro .clk),
    .enable   (evd_tb.dut.\u_covbank3.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_covbank4.u_macro/clk"), .ENABLE("ce_in")) u_covbank4 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_covbank4.u_macro .clk),
    .enable   (evd_tb.dut.\u_covbank4.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_eigbank0.u_macro/clk"), .ENABLE("ce_in")) u_eigbank0 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_eigbank0.u_macro .clk),
    .enable   (evd_tb.dut.\u_eigbank0.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_eigbank1.u_macro/clk"), .ENABLE("ce_in")) u_eigbank1 (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_eigbank1.u_macro .clk),
    .enable   (evd_tb.dut.\u_eigbank1.u_macro .ce_in)
  );

  gated_clocks_probe #(.PIN("u_scratch.u_macro/rclk"), .ENABLE("ren_in")) u_scratch_read (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_scratch.u_macro .rclk),
    .enable   (evd_tb.dut.\u_scratch.u_macro .ren_in)
  );

  gated_clocks_probe #(.PIN("u_scratch.u_macro/wclk"), .ENABLE("wen_in")) u_scratch_write (
    .core_clk (core_clk),
    .pin      (evd_tb.dut.\u_scratch.u_macro .wclk),
    .enable   (evd_tb.dut.\u_scratch.u_macro .wen_in)
  );

endmodule


bind evd_tb gated_clocks_monitor u_gated_clocks (.core_clk (core_clk));
