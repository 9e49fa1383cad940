`default_nettype none

module sram_arbiter #(
  parameter int QUEUE_DEPTH = 4,
  parameter int TAG_DEPTH = 64
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scrub,
  input  wire               drop,

  input  wire               ingest_valid,
  output logic              ingest_ready,
  input  wire  [21:0]       ingest_address,
  input  wire  [31:0]       ingest_data,

  input  wire               write_valid,
  output logic              write_ready,
  input  wire  [21:0]       write_address,
  input  wire  [31:0]       write_data,

  input  wire  [1:0]        read_valid,
  output logic [1:0]        read_ready,
  input  wire  [1:0][21:0]  read_address,

  output logic [1:0]        response_valid,
  output logic [31:0]       response_data,
  output logic              parity_error,

  output logic              cmd_valid,
  input  wire               cmd_ready,
  output logic              cmd_write,
  output logic [21:0]       cmd_address,
  output logic [31:0]       cmd_data,
  input  wire               rsp_valid,
  output logic              rsp_ready,
  input  wire  [31:0]       rsp_data,
  input  wire               rsp_parity_error,

  output logic              command_accepted,
  output logic              write_idle,
  output logic              idle
);

  localparam int QC = $clog2(QUEUE_DEPTH + 2);
  localparam int TC = $clog2(TAG_DEPTH + 2);

  // command queues
  logic              write_head_valid;
  logic [53:0]       write_head;
  logic [QC-1:0]     write_count;
  logic              write_pop;
  logic [1:0]        read_head_valid;
  logic [1:0][21:0]  read_head;
  logic [1:0][QC-1:0] read_count;
  logic [1:0]        read_pop;

  // Pushes come from the caller's register stage, which looks at ready a clock ahead.
  logic       write_space;
  logic [1:0] read_space;

  sequencer_fifo #(.WIDTH(54), .DEPTH(QUEUE_DEPTH)) write_queue (
    .clk, .reset, .scrub,
    .push     (write_valid),
    .push_data({write_address, write_data}),
    .pop      (write_pop),
    .out_valid(write_head_valid),
    .out_data (write_head),
    .count    (write_count),
    .ready    (write_space)
  );

  assign write_ready = !reset && write_space;

  for (genvar s = 0; s < 2; s++) begin : stream
    sequencer_fifo #(.WIDTH(22), .DEPTH(QUEUE_DEPTH)) read_queue (
      .clk, .reset, .scrub(1'b0),
      .push     (read_valid[s]),
      .push_data(read_address[s]),
      .pop      (read_pop[s]),
      .out_valid(read_head_valid[s]),
      .out_data (read_head[s]),
      .count    (read_count[s]),
      .ready    (read_space[s])
    );
    assign read_ready[s] = !reset && read_space[s];
  end

  // dropping
  // While the port forgets the reads it owes, the arbiter presents no command, takes its
  // own slots and answers each read in the tag queue with a zero word. It goes on until
  // the tag queue is empty, because the port never answers a read it has forgotten.
  logic dropping;
  logic answer;
  logic tag_valid;

  assign answer = dropping && tag_valid;

  // command register pair
  logic [1:0]        slot_valid;
  logic [1:0][54:0]  slot;
  logic              slot_head;
  logic              slot_tail;
  logic              can_issue;
  logic              issue;
  logic [54:0]       issue_command;
  logic              issue_read;
  logic              issue_stream;
  logic [TC-1:0]     tag_count;

  assign can_issue = !(slot_valid[0] && slot_valid[1]);

  // ingest first, then the write queue and the two read queues in turn
  logic [1:0] turn;
  logic [2:0] pending;
  logic [1:0] chosen;

  // the read credits keep the tag queue from filling
  assign pending = {read_head_valid, write_head_valid};

  always_comb begin
    case (turn)
      2'd0:    chosen = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;
      2'd1:    chosen = pending[1] ? 2'd1 : pending[2] ? 2'd2 : pending[0] ? 2'd0 : 2'd3;
      default: chosen = pending[2] ? 2'd2 : pending[0] ? 2'd0 : pending[1] ? 2'd1 : 2'd3;
    endcase
  end

  always_comb begin
    ingest_ready  = 1'b0;
    write_pop     = 1'b0;
    read_pop      = 2'b00;
    issue         = 1'b0;
    issue_read    = 1'b0;
    issue_stream  = 1'b0;
    issue_command = {1'b1, ingest_address, ingest_data};
    if (can_issue && !reset) begin
      if (ingest_valid) begin
        ingest_ready = 1'b1;
        issue        = 1'b1;
      end else if (chosen == 2'd0) begin
        write_pop     = 1'b1;
        issue         = 1'b1;
        issue_command = {1'b1, write_head};
      end else if (chosen != 2'd3) begin
        issue_stream  = chosen == 2'd2;
        read_pop[issue_stream] = 1'b1;
        issue         = 1'b1;
        issue_read    = 1'b1;
        issue_command = {1'b0, read_head[issue_stream], 32'd0};
      end
    end
  end

  always_ff @(posedge clk)
    if (reset)
      dropping <= 1'b0;
    else
      dropping <= drop || (dropping && tag_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid    <= 2'b00;
      slot_head     <= 1'b0;
      slot_tail     <= 1'b0;
      turn          <= 2'd0;
    end else begin
      if (scrub) begin
        slot <= '0;
      end else if (issue) begin
        slot[slot_tail]       <= issue_command;
        slot_valid[slot_tail] <= 1'b1;
        slot_tail             <= !slot_tail;
      end
      if ((cmd_valid && cmd_ready) || (dropping && slot_valid[slot_head])) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head             <= !slot_head;
      end
      if (issue && !ingest_ready)
        turn <= chosen == 2'd2 ? 2'd0 : chosen + 1'b1;
    end
  end

  logic [54:0] head_command;

  assign head_command = slot[slot_head];
  assign cmd_valid    = !reset && !dropping && slot_valid[slot_head];
  assign cmd_write    = head_command[54];
  assign cmd_address  = head_command[53:32];
  assign cmd_data     = head_command[31:0];
  assign command_accepted = cmd_valid && cmd_ready;

  // response routing by stream tag
  logic tag_stream;

  sequencer_fifo #(.WIDTH(1), .DEPTH(TAG_DEPTH)) tag_queue (
    .clk, .reset, .scrub(1'b0),
    .push     (issue_read),
    .push_data(issue_stream),
    .pop      ((rsp_valid && rsp_ready) || answer),
    .out_valid(tag_valid),
    .out_data (tag_stream),
    .count    (tag_count),
    .ready    ()
  );

  assign rsp_ready = !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 2'b00;
      parity_error   <= 1'b0;
    end else begin
      response_valid <= 2'b00;
      if (rsp_valid || answer)
        response_valid[tag_stream] <= 1'b1;
      parity_error <= rsp_valid && rsp_parity_error;
    end
    response_data <= scrub || dropping ? 32'd0 : rsp_data;
  end

  assign write_idle = write_count == '0;
  assign idle = !write_head_valid && read_head_valid == 2'b00 && slot_valid == 2'b00
                && tag_count == '0 && response_valid == 2'b00;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && rsp_valid && !tag_valid)
      $error("sram_arbiter: response without an outstanding read");
    if (!reset && rsp_valid && dropping)
      $error("sram_arbiter: response from the port while dropping");
    if (!reset && issue_read && tag_count >= TC'(TAG_DEPTH))
      $error("sram_arbiter: tag queue overflow");
    if (!reset && write_valid && write_count >= QC'(QUEUE_DEPTH))
      $error("sram_arbiter: write queue overflow");
    for (int k = 0; k < 2; k++)
      if (!reset && read_valid[k] && read_count[k] >= QC'(QUEUE_DEPTH))
        $error("sram_arbiter: read queue overflow");
  end
`endif

endmodule

`default_nettype wire
