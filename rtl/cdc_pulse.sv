`default_nettype none

module cdc_pulse (
  input  wire  source_clk,
  input  wire  source_reset,
  input  wire  source_pulse,
  input  wire  dest_clk,
  input  wire  dest_reset,
  output logic dest_pulse
);

  // The toggle and its copies are not reset. A reset that cleared only one end would
  // show the other end a toggle edge, and so an event that was never sent.
  logic source_toggle;
  logic dest_toggle;
  logic dest_seen;

  initial begin
    source_toggle = 1'b0;
    dest_seen = 1'b0;
  end

  // The source reset clears source_open asynchronously and drives nothing else, so an
  // event in the first clock after the reset is dropped as well.
  logic source_open;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset)
      source_open <= 1'b0;
    else
      source_open <= 1'b1;

  always_ff @(posedge source_clk)
    if (source_pulse && source_open)
      source_toggle <= !source_toggle;

  cdc_sync #(.WIDTH(1), .STAGES(2)) toggle_sync (
    .clk(dest_clk),
    .in (source_toggle),
    .out(dest_toggle)
  );

  // events that arrive in reset are dropped
  always_ff @(posedge dest_clk)
    dest_seen <= dest_toggle;

  assign dest_pulse = (dest_toggle != dest_seen) && !dest_reset;

`ifndef SYNTHESIS
  // The toggle carries one event at a time. A second flip before dest_seen has taken the
  // first can return the toggle before dest_clk samples it, and both events are lost.
  always @(posedge source_clk)
    if (source_pulse === 1'b1 && source_open === 1'b1 && source_toggle !== dest_seen)
      $error("cdc_pulse %m: source pulse before the previous event reached dest_clk");
`endif

endmodule

`default_nettype wire
