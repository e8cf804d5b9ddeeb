// The testbench never shifts, so every clock gate is in functional mode: its test
// enable must stay low, and its gated clock may rise only with its enable latched high.
// The checker is bound to the cell type, so that it finds the same gates in the RTL and
// in the netlists.
package viu_gate_check_pkg;

  int cells = 0;
  int cells_disabled = 0;
  longint edges = 0;
  longint disabled_edges = 0;
  int faults = 0;
  bit reported = 1'b0;

endpackage

module viu_gate_check (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  logic latched_enable;
  bit seen_disabled = 1'b0;
  int clock_faults = 0;
  int scan_faults = 0;

  initial begin
    viu_gate_check_pkg::cells++;
  end

  // the enable as the cell's latch holds it, open while the clock is low
  always_latch begin
    if (!clock) begin
      latched_enable = enable;
    end
  end

  always @(posedge gated_clock) begin
    if (latched_enable === 1'b0) begin
      clock_faults++;
      viu_gate_check_pkg::faults++;
      if (clock_faults == 1) begin
        $error("clock gate %m: gated clock rose with its enable low in functional mode");
      end
    end
  end

  always @(posedge clock) begin
    viu_gate_check_pkg::edges++;
    if (latched_enable === 1'b0) begin
      viu_gate_check_pkg::disabled_edges++;
      if (!seen_disabled) begin
        viu_gate_check_pkg::cells_disabled++;
      end
      seen_disabled = 1'b1;
    end
    if (test_enable !== 1'b0) begin
      scan_faults++;
      viu_gate_check_pkg::faults++;
      if (scan_faults == 1) begin
        $error("clock gate %m: test enable is %b in functional mode", test_enable);
      end
    end
  end

  // totals once, from the first gate to finish, after the bench's verdict; a run that
  // saw no gate closed fails
  final begin
    if (!viu_gate_check_pkg::reported) begin
      viu_gate_check_pkg::reported = 1'b1;
      $display("FIGURE clock_gate_cells %0d", viu_gate_check_pkg::cells);
      $display("FIGURE clock_gate_cells_closed %0d", viu_gate_check_pkg::cells_disabled);
      $display("FIGURE clock_gate_closed_edges %0d", viu_gate_check_pkg::disabled_edges);
      $display("FIGURE clock_gate_edges %0d", viu_gate_check_pkg::edges);
      $display("FIGURE clock_gate_faults %0d", viu_gate_check_pkg::faults);
      if (viu_gate_check_pkg::disabled_edges == 0) begin
        $error("no clock gate had its enable low at a rising clock, so the gated clocks went unchecked");
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R viu_gate_check u_gate_check (
  .clock       (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clock (GCLK)
);
