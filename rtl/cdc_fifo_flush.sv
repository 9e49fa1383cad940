`default_nettype none

module cdc_fifo_flush (
  input  wire  clk,
  input  wire  reset,
  input  wire  other_hold,
  input  wire  other_request,
  input  wire  other_acknowledge,
  input  wire  other_pointer_zero,
  output logic hold,
  output logic request,
  output logic acknowledge,
  output logic clear_pointer,
  output logic run
);

  logic other_hold_sync;
  logic other_request_sync;
  logic other_acknowledge_sync;

  cdc_sync #(.WIDTH(3), .STAGES(2)) handshake_sync (
    .clk(clk),
    .in ({other_hold, other_request, other_acknowledge}),
    .out({other_hold_sync, other_request_sync, other_acknowledge_sync})
  );

  // own flush request
  // A reset that arrives while the previous handshake is still draining must not raise
  // the request again before the acknowledge has fallen, or the old acknowledge would
  // be taken for the new one. draining is therefore kept out of the reset, and hold
  // stops the other side meanwhile.
  logic pending;
  logic draining;
  logic acknowledged;

  initial draining = 1'b0;

  // local copy of the reset, set at once and released a clock after it, so that the
  // domain's reset net reaches only flip-flop set inputs and no logic. The copies of all
  // FIFOs of a domain are equal, so each is kept, or synthesis would merge them into one
  // flip-flop that drives logic across the die.
  logic reset_local;

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      reset_local <= 1'b1;
    else
      reset_local <= 1'b0;
  end

  assign hold = pending;
  assign request = pending && !draining;
  assign acknowledged = request && other_acknowledge_sync && !reset_local;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      pending <= 1'b1;
    else if (acknowledged)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (acknowledged)
      draining <= 1'b1;
    else if (!other_acknowledge_sync)
      draining <= 1'b0;
  end

  // answer to the other side's request
  // The acknowledge falls only once the other side's pointer is seen as zero, because
  // its clear and its falling request reach this domain through separate synchronizers.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (!acknowledge && other_request_sync)
      acknowledge <= 1'b1;
    else if (acknowledge && !other_request_sync && other_pointer_zero)
      acknowledge <= 1'b0;
  end

  assign clear_pointer = acknowledged || (!acknowledge && other_request_sync);
  assign run = !pending && !draining && !acknowledge && !other_hold_sync;

endmodule

`default_nettype wire
