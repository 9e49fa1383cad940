`default_nettype none

module reset_sync (
  input  wire  clk,
  input  wire  async_reset_in,
  output logic reset_out
);

  logic [2:0] stage;

  // kept, so that synchronizers of the same reset in distant units are not merged
  (* keep *)
  always_ff @(posedge clk or posedge async_reset_in) begin
    if (async_reset_in)
      stage <= '1;
    else
      stage <= {stage[1:0], 1'b0};
  end

  assign reset_out = stage[2];

endmodule

`default_nettype wire
