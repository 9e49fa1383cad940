module card_top
  import card_pkg::*;
(
  input  wire        clk_ref,

  input  wire        usb_clk,
  inout  wire  [7:0] usb_data,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,

  output wire  [3:0] led,

  input  wire        rgmii_a_rxc,
  input  wire        rgmii_a_rx_ctl,
  input  wire  [3:0] rgmii_a_rxd,
  output wire        rgmii_a_txc,
  output wire        rgmii_a_tx_ctl,
  output wire  [3:0] rgmii_a_txd,

  input  wire        rgmii_b_rxc,
  input  wire        rgmii_b_rx_ctl,
  input  wire  [3:0] rgmii_b_rxd,
  output wire        rgmii_b_txc,
  output wire        rgmii_b_tx_ctl,
  output wire  [3:0] rgmii_b_txd,

  output wire        phy_mdc,
  inout  wire        phy_mdio,
  output wire        phy_reset_n,

  output wire        sram0_clk,
  output wire [21:0] sram0_address,
  inout  wire [35:0] sram0_dq,
  output wire        sram0_ce_n,
  output wire        sram0_we_n,
  output wire        sram0_adv_ld_n,
  output wire        sram0_oe_n,

  output wire        sram1_clk,
  output wire [21:0] sram1_address,
  inout  wire [35:0] sram1_dq,
  output wire        sram1_ce_n,
  output wire        sram1_we_n,
  output wire        sram1_adv_ld_n,
  output wire        sram1_oe_n
);

  // clocks and resets
  wire clk_mem, clk_core, clk_rx_a, clk_rx_b, clk_usb;
  wire reset_ref, reset_mem, reset_core, reset_rx_a, reset_rx_b, reset_usb;
  wire reset_mem_sram0, reset_mem_sram1, reset_mem_ports;
  wire mem_locked, core_locked, usb_locked;
  wire mem_fallback, mem_running;
  wire [15:0] zeroize_status_ref;
  wire zeroize_clock_select;
  wire request_reset_rx_a, request_reset_rx_b;
  wire request_reset_mem, request_reset_core, request_reset_usb;

  clock_reset clocks (
    .clk_ref            (clk_ref),
    .clk_rx_a           (clk_rx_a),
    .clk_rx_b           (clk_rx_b),
    .usb_clk            (usb_clk),
    .request_reset_mem  (request_reset_mem),
    .request_reset_core (request_reset_core),
    .request_reset_rx_a (request_reset_rx_a),
    .request_reset_rx_b (request_reset_rx_b),
    .request_reset_usb  (request_reset_usb),
    .zeroize            (zeroize_clock_select),
    .wipes_done         (&zeroize_status_ref[7:6]),
    .clk_mem            (clk_mem),
    .clk_core           (clk_core),
    .mem_locked         (mem_locked),
    .mem_fallback       (mem_fallback),
    .mem_running        (mem_running),
    .core_locked        (core_locked),
    .clk_usb            (clk_usb),
    .usb_locked         (usb_locked),
    .reset_ref          (reset_ref),
    .reset_mem          (reset_mem),
    .reset_mem_sram0    (reset_mem_sram0),
    .reset_mem_sram1    (reset_mem_sram1),
    .reset_mem_ports    (reset_mem_ports),
    .reset_core         (reset_core),
    .reset_rx_a         (reset_rx_a),
    .reset_rx_b         (reset_rx_b),
    .reset_usb          (reset_usb)
  );

  // Each domain reset drives only asynchronous resets. A unit whose flip-flops reset
  // synchronously takes a copy that the domain reset sets at once and that falls on the
  // first clock after it, which is also when pass_sequencer's own copies fall. Each unit
  // has its own copy beside it, kept apart in synthesis.
  logic control_reset, engine_reset, stage_reset, stage_reset_mem;

  (* keep *)
  always_ff @(posedge clk_core or posedge reset_core)
    if (reset_core)
      control_reset <= 1'b1;
    else
      control_reset <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_core or posedge reset_core)
    if (reset_core)
      engine_reset <= 1'b1;
    else
      engine_reset <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_core or posedge reset_core)
    if (reset_core)
      stage_reset <= 1'b1;
    else
      stage_reset <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_mem or posedge reset_mem)
    if (reset_mem)
      stage_reset_mem <= 1'b1;
    else
      stage_reset_mem <= 1'b0;

  // zeroization state seen by each domain
  // zeroize_ref is a level taken into synchronizers and, in the receive domains and the
  // port A crossing, an asynchronous set or clear, since a receive clock may be absent
  /* verilator lint_off SYNCASYNCNET */
  wire zeroize_ref;
  /* verilator lint_on SYNCASYNCNET */
  wire zeroize_core, zeroize_mem;

  assign zeroize_clock_select = zeroize_ref;

  cdc_sync zeroize_to_core (.clk(clk_core), .in(zeroize_ref), .out(zeroize_core));
  cdc_sync zeroize_to_mem  (.clk(clk_mem),  .in(zeroize_ref), .out(zeroize_mem));

`ifndef SYNTHESIS
  // A memory reset is itself a cause, and its reset is released within three clk_mem
  // clocks of the cause, so zeroize never falls while clk_mem's domain is in reset.
  // reset_mem is read only where it is an event, as at every asynchronous reset.
  logic zeroize_previous = 1'b0;

  always @(zeroize_ref or reset_mem) begin
    if (zeroize_previous === 1'b1 && zeroize_ref === 1'b0 && reset_mem === 1'b1)
      $error("card_top: zeroize fell while clk_mem's domain was in reset");
    zeroize_previous = zeroize_ref;
  end
`endif

  // receive clocks on global networks
  // Each RXC pin drives its logic through a clock buffer of its own. Port B's receive
  // path is left out by synthesis, so its clock reaches only the lost-clock divider, too
  // few loads for the placer to promote, and on local routing its skew missed hold.
  wire rgmii_a_rxc_global, rgmii_b_rxc_global;

  DCCA rx_a_clock_buffer (.CLKI(rgmii_a_rxc), .CE(1'b1), .CLKO(rgmii_a_rxc_global));
  DCCA rx_b_clock_buffer (.CLKI(rgmii_b_rxc), .CE(1'b1), .CLKO(rgmii_b_rxc_global));

  // port a receive, key frames
  wire [7:0] gmii_a_rxd;
  wire       gmii_a_rx_dv, gmii_a_rx_er;

  rgmii_rx port_a_phy_rx (
    .rgmii_rxc    (rgmii_a_rxc_global),
    .rgmii_rx_ctl (rgmii_a_rx_ctl),
    .rgmii_rxd    (rgmii_a_rxd),
    .reset        (reset_rx_a),
    .clk_rx       (clk_rx_a),
    .gmii_rxd     (gmii_a_rxd),
    .gmii_rx_dv   (gmii_a_rx_dv),
    .gmii_rx_er   (gmii_a_rx_er)
  );

  wire                    kf_valid, kf_ready;
  wire [1:0]              kf_kind;
  wire [LINK_WIDTH-1:0]   kf_link;
  wire [31:0]             kf_sequence;
  wire [LENGTH_WIDTH-1:0] kf_offset, kf_block_bits;
  wire                    kf_final;
  wire [7:0]              kf_epoch;
  wire [6:0]              kf_generation;
  wire [31:0]             kf_data;
  wire                    kf_frame_ok;
  wire [31:0]             kf_block_crc;
  wire [5:0][31:0]        port_a_counters;

  key_frame_rx key_receiver (
    .clk_rx               (clk_rx_a),
    .rx_reset             (reset_rx_a),
    .gmii_rxd             (gmii_a_rxd),
    .gmii_rx_dv           (gmii_a_rx_dv),
    .gmii_rx_er           (gmii_a_rx_er),
    .clk                  (clk_core),
    .reset                (reset_core),
    .zeroize              (zeroize_core),
    .zeroize_async        (zeroize_ref),
    .kf_valid             (kf_valid),
    .kf_ready             (kf_ready),
    .kf_kind              (kf_kind),
    .kf_link              (kf_link),
    .kf_sequence          (kf_sequence),
    .kf_offset            (kf_offset),
    .kf_block_bits        (kf_block_bits),
    .kf_final             (kf_final),
    .kf_epoch             (kf_epoch),
    .kf_generation        (kf_generation),
    .kf_data              (kf_data),
    .kf_frame_ok          (kf_frame_ok),
    .kf_block_crc         (kf_block_crc),
    .frames_good          (port_a_counters[0]),
    .frames_fcs_error     (port_a_counters[1]),
    .frames_length_error  (port_a_counters[2]),
    .frames_header_error  (port_a_counters[3]),
    .frames_receive_error (port_a_counters[4]),
    .frames_overflow      (port_a_counters[5])
  );

  // port b receive, monitored for its clock only
  wire [7:0] gmii_b_rxd;
  wire       gmii_b_rx_dv, gmii_b_rx_er;

  rgmii_rx port_b_phy_rx (
    .rgmii_rxc    (rgmii_b_rxc_global),
    .rgmii_rx_ctl (rgmii_b_rx_ctl),
    .rgmii_rxd    (rgmii_b_rxd),
    .reset        (reset_rx_b),
    .clk_rx       (clk_rx_b),
    .gmii_rxd     (gmii_b_rxd),
    .gmii_rx_dv   (gmii_b_rx_dv),
    .gmii_rx_er   (gmii_b_rx_er)
  );

  // reports fan out to port a and the host
  wire                  report_valid, report_ready;
  wire [LINK_WIDTH-1:0] report_link;
  wire [31:0]           report_sequence;
  wire [7:0]            report_code;
  wire                  report_host_ready;
  logic                 report_port_taken, report_host_taken;

  // Port A's copy goes into a queue of its own on clk_core, which takes every report at
  // once, so that the host's copy never waits for port A's crossing. That crossing takes
  // nothing while clk_mem is in reset (or its PLL is out of lock), and the queue keeps
  // PORT_A_REPORTS reports for it meanwhile. A report that finds the queue full is not
  // sent on port A and is counted in port_a_reports_dropped, which the host reads in the
  // bridge's register page; the host still gets the report. The count has no reset, for
  // the bridge's Gray crossing.
  localparam int unsigned PORT_A_REPORTS = 64;

  wire                                 port_a_report_valid, port_a_report_ready;
  wire [LINK_WIDTH+39:0]               port_a_report_head;
  wire [$clog2(PORT_A_REPORTS):0]      port_a_report_count;
  logic [31:0]                         port_a_reports_dropped;
  wire                                 port_a_report_push;

  assign report_ready = report_host_ready || report_host_taken;
  // the queue takes each report once, in the clock where the fan-out first offers it
  assign port_a_report_push = report_valid && !report_port_taken &&
                              port_a_report_count != ($clog2(PORT_A_REPORTS) + 1)'(PORT_A_REPORTS);

  always_ff @(posedge clk_core or posedge reset_core) begin
    if (reset_core) begin
      report_port_taken <= 1'b0;
      report_host_taken <= 1'b0;
    end else if (report_valid && report_ready) begin
      report_port_taken <= 1'b0;
      report_host_taken <= 1'b0;
    end else if (report_valid) begin
      report_port_taken <= 1'b1;
      report_host_taken <= report_host_taken || report_host_ready;
    end
  end

  initial port_a_reports_dropped = '0;

  always_ff @(posedge clk_core)
    if (report_valid && !report_port_taken && !port_a_report_push)
      port_a_reports_dropped <= port_a_reports_dropped + 32'd1;

  lutram_fifo #(.WIDTH(LINK_WIDTH + 40), .DEPTH(PORT_A_REPORTS), .ASYNC_RESET(1'b1)) port_a_report_queue (
    .clk      (clk_core),
    .reset    (reset_core),
    .flush    (1'b0),
    .push     (port_a_report_push),
    .push_data({report_link, report_sequence, report_code}),
    .pop      (port_a_report_valid && port_a_report_ready),
    .head     (port_a_report_head),
    .count    (port_a_report_count)
  );

  assign port_a_report_valid = port_a_report_count != '0;

  // port a transmit, reports and credits
  wire                  credit_valid, credit_ready;
  wire [LINK_WIDTH-1:0] credit_link;
  wire [7:0]            credit_free;
  wire [31:0]           credit_sequence;
  wire                  credit_sequence_valid;
  wire [15:0]           credit_epoch;
  wire [13:0]           credit_generation;
  wire [7:0]            gmii_a_txd;
  wire                  gmii_a_tx_en, gmii_a_tx_er;
  wire [31:0]           port_a_frames_sent, port_a_underruns;

  key_frame_tx #(.MODE(0), .SOURCE_ADDRESS(48'h02_00_00_00_00_0A)) report_sender (
    .clk_core        (clk_core),
    .core_reset      (reset_core),
    .report_valid    (port_a_report_valid),
    .report_ready    (port_a_report_ready),
    .report_link     (port_a_report_head[LINK_WIDTH+39:40]),
    .report_sequence (port_a_report_head[39:8]),
    .report_code     (port_a_report_head[7:0]),
    .credit_valid    (credit_valid),
    .credit_ready    (credit_ready),
    .credit_link     (credit_link),
    .credit_free     (credit_free),
    .credit_sequence (credit_sequence),
    .credit_sequence_valid(credit_sequence_valid),
    .credit_epoch    (credit_epoch),
    .credit_generation(credit_generation),
    .emit_valid      (1'b0),
    .emit_ready      (),
    .emit_link       ('0),
    .emit_sequence   ('0),
    .emit_n          ('0),
    .emit_m          ('0),
    .emit_done       (),
    .clk             (clk_mem),
    .reset           (reset_mem_ports),
    .stage_read      (),
    .stage_address   (),
    .stage_data      (8'h00),
    .gmii_txd        (gmii_a_txd),
    .gmii_tx_en      (gmii_a_tx_en),
    .gmii_tx_er      (gmii_a_tx_er),
    .frames_sent     (port_a_frames_sent),
    .underruns       (port_a_underruns)
  );

  rgmii_tx port_a_phy_tx (
    .clk          (clk_mem),
    .reset        (reset_mem_ports),
    .gmii_txd     (gmii_a_txd),
    .gmii_tx_en   (gmii_a_tx_en),
    .gmii_tx_er   (gmii_a_tx_er),
    .rgmii_txc    (rgmii_a_txc),
    .rgmii_tx_ctl (rgmii_a_tx_ctl),
    .rgmii_txd    (rgmii_a_txd)
  );

  // port b transmit, final key
  wire                    emit_valid, emit_ready, emit_done;
  wire [LINK_WIDTH-1:0]   emit_link;
  wire [31:0]             emit_sequence;
  wire [LENGTH_WIDTH-1:0] emit_n, emit_m;
  wire                    stage_read;
  wire [16:0]             stage_address;
  wire [7:0]              stage_data;
  wire [7:0]              gmii_b_txd;
  wire                    gmii_b_tx_en, gmii_b_tx_er;
  wire [31:0]             port_b_frames_sent, port_b_underruns;
  wire                    port_b_busy, port_b_busy_core;

  key_frame_tx #(.MODE(1), .SOURCE_ADDRESS(48'h02_00_00_00_00_0B)) key_sender (
    .clk_core        (clk_core),
    .core_reset      (reset_core),
    .report_valid    (1'b0),
    .report_ready    (),
    .report_link     ('0),
    .report_sequence ('0),
    .report_code     ('0),
    .credit_valid    (1'b0),
    .credit_ready    (),
    .credit_link     ('0),
    .credit_free     ('0),
    .credit_sequence ('0),
    .credit_sequence_valid(1'b0),
    .credit_epoch    ('0),
    .credit_generation('0),
    .emit_valid      (emit_valid),
    .emit_ready      (emit_ready),
    .emit_link       (emit_link),
    .emit_sequence   (emit_sequence),
    .emit_n          (emit_n),
    .emit_m          (emit_m),
    .emit_done       (emit_done),
    .emit_busy       (port_b_busy),
    .clk             (clk_mem),
    .reset           (reset_mem_ports),
    .stage_read      (stage_read),
    .stage_address   (stage_address),
    .stage_data      (stage_data),
    .gmii_txd        (gmii_b_txd),
    .gmii_tx_en      (gmii_b_tx_en),
    .gmii_tx_er      (gmii_b_tx_er),
    .frames_sent     (port_b_frames_sent),
    .underruns       (port_b_underruns)
  );

  cdc_sync port_b_busy_to_core (.clk(clk_core), .in(port_b_busy), .out(port_b_busy_core));

  rgmii_tx port_b_phy_tx (
    .clk          (clk_mem),
    .reset        (reset_mem_ports),
    .gmii_txd     (gmii_b_txd),
    .gmii_tx_en   (gmii_b_tx_en),
    .gmii_tx_er   (gmii_b_tx_er),
    .rgmii_txc    (rgmii_b_txc),
    .rgmii_tx_ctl (rgmii_b_tx_ctl),
    .rgmii_txd    (rgmii_b_txd)
  );

  // host bridge
  wire                    usb_zeroize, usb_clear_zeroized;
  wire                    command_zeroize, command_clear_zeroized;
  wire                    descriptor_valid, descriptor_ready;
  wire [LINK_WIDTH-1:0]   descriptor_link;
  wire [31:0]             descriptor_sequence;
  wire [LENGTH_WIDTH-1:0] descriptor_n, descriptor_m;
  wire                    descriptor_bad_factor;
  wire [31:0]             descriptor_seed_crc;
  wire                    descriptor_result_valid, descriptor_result_ready;
  wire                    descriptor_result_accepted;
  wire [SLOT_WIDTH-1:0]   descriptor_result_slot;
  wire [7:0]              descriptor_result_code;
  wire                    seed_valid, seed_ready;
  wire [LINK_WIDTH-1:0]   seed_link;
  wire [31:0]             seed_sequence;
  wire [SLOT_WIDTH-1:0]   seed_slot;
  wire [15:0]             seed_word;
  wire [31:0]             seed_data;
  wire                    seed_last, seed_abort;
  wire                    reg_valid, reg_ready, reg_write;
  wire [15:0]             reg_address;
  wire [31:0]             reg_write_data;
  wire                    reg_read_valid;
  wire [31:0]             reg_read_data;
  wire [31:0]             reports_dropped, packets_dropped;

  usb_bridge host_bridge (
    .usb_clk                    (clk_usb),
    .usb_reset                  (reset_usb),
    .usb_data                   (usb_data),
    .usb_rxf_n                  (usb_rxf_n),
    .usb_txe_n                  (usb_txe_n),
    .usb_rd_n                   (usb_rd_n),
    .usb_wr_n                   (usb_wr_n),
    .usb_oe_n                   (usb_oe_n),
    .usb_siwu_n                 (usb_siwu_n),
    .phy_mdc                    (phy_mdc),
    .phy_mdio                   (phy_mdio),
    .phy_reset_n                (phy_reset_n),
    .usb_zeroize                (usb_zeroize),
    .usb_clear_zeroized         (usb_clear_zeroized),
    .clk                        (clk_core),
    .reset                      (reset_core),
    .zeroize                    (zeroize_core),
    .command_zeroize            (command_zeroize),
    .command_clear_zeroized     (command_clear_zeroized),
    .descriptor_valid           (descriptor_valid),
    .descriptor_ready           (descriptor_ready),
    .descriptor_link            (descriptor_link),
    .descriptor_sequence        (descriptor_sequence),
    .descriptor_n               (descriptor_n),
    .descriptor_m               (descriptor_m),
    .descriptor_bad_factor      (descriptor_bad_factor),
    .descriptor_seed_crc        (descriptor_seed_crc),
    .descriptor_result_valid    (descriptor_result_valid),
    .descriptor_result_ready    (descriptor_result_ready),
    .descriptor_result_accepted (descriptor_result_accepted),
    .descriptor_result_slot     (descriptor_result_slot),
    .descriptor_result_code     (descriptor_result_code),
    .seed_valid                 (seed_valid),
    .seed_ready                 (seed_ready),
    .seed_link                  (seed_link),
    .seed_sequence              (seed_sequence),
    .seed_slot                  (seed_slot),
    .seed_word                  (seed_word),
    .seed_data                  (seed_data),
    .seed_last                  (seed_last),
    .seed_abort                 (seed_abort),
    .reg_valid                  (reg_valid),
    .reg_ready                  (reg_ready),
    .reg_write                  (reg_write),
    .reg_address                (reg_address),
    .reg_write_data             (reg_write_data),
    .reg_read_valid             (reg_read_valid),
    .reg_read_data              (reg_read_data),
    .report_valid               (report_valid && !report_host_taken),
    .report_ready               (report_host_ready),
    .report_link                (report_link),
    .report_sequence            (report_sequence),
    .report_code                (report_code),
    .port_a_reports_dropped     (port_a_reports_dropped[15:0]),
    .reports_dropped            (reports_dropped),
    .packets_dropped            (packets_dropped)
  );

  // transform datapath
  wire                    job_valid, job_ready;
  wire [SLOT_WIDTH-1:0]   job_key_slot, job_seed_slot;
  wire [LENGTH_WIDTH-1:0] job_n, job_m;
  wire                    done_valid, done_error;
  wire                    ingest_valid, ingest_ready, ingest_seed;
  wire [SLOT_WIDTH-1:0]   ingest_slot;
  wire [15:0]             ingest_word;
  wire [31:0]             ingest_data;

  wire [1:0]              sram_cmd_valid, sram_cmd_ready, sram_cmd_write;
  wire [1:0][21:0]        sram_cmd_address;
  wire [1:0][31:0]        sram_cmd_data;
  wire [1:0]              sram_rsp_valid, sram_rsp_ready, sram_rsp_parity_error;
  wire [1:0][31:0]        sram_rsp_data;
  wire [1:0]              sram_dropping;

  wire                    engine_in_valid, engine_in_ready, engine_in_last, engine_in_inverse;
  wire [1:0][24:0]        engine_in_data;
  wire [3:0]              engine_in_log_segment;
  wire                    engine_out_valid, engine_out_ready, engine_out_last;
  wire [1:0][24:0]        engine_out_data;
  wire                    engine_busy;
  wire [31:0]             conflict_stalls;

  wire                    drain_in_valid, drain_in_ready, drain_in_last;
  wire [1:0][24:0]        drain_in_data;
  wire [1:0]              drain_op;
  wire                    drain_op_inverse, drain_op_first_segment;
  wire [4:0]              drain_op_log_length;
  wire [3:0]              drain_op_log_segment;
  wire                    drain_mul_valid, drain_mul_ready;
  wire [1:0][24:0]        drain_mul_data;
  wire                    drain_out_valid, drain_out_ready, drain_out_last;
  wire [1:0][24:0]        drain_out_data;

  wire [1:0]              output_write_valid, output_write_data;
  wire [1:0][19:0]        output_write_address;
  wire                    output_clear_request, output_clear_done;

  wire                    sequencer_busy, sequencer_parity_error, sequencer_scrubbed;
  wire [31:0]             perf_job_clocks;
  wire [1:0][31:0]        perf_busy_clocks;

  pass_sequencer sequencer (
    .clk                    (clk_core),
    .reset                  (reset_core),
    .zeroize                (zeroize_core),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_key_slot           (job_key_slot),
    .job_seed_slot          (job_seed_slot),
    .job_n                  (job_n),
    .job_m                  (job_m),
    .done_valid             (done_valid),
    .done_error             (done_error),
    .ingest_valid           (ingest_valid),
    .ingest_ready           (ingest_ready),
    .ingest_seed            (ingest_seed),
    .ingest_slot            (ingest_slot),
    .ingest_word            (ingest_word),
    .ingest_data            (ingest_data),
    .cmd_valid              (sram_cmd_valid),
    .cmd_ready              (sram_cmd_ready),
    .cmd_write              (sram_cmd_write),
    .cmd_address            (sram_cmd_address),
    .cmd_data               (sram_cmd_data),
    .rsp_valid              (sram_rsp_valid),
    .rsp_ready              (sram_rsp_ready),
    .rsp_data               (sram_rsp_data),
    .rsp_parity_error       (sram_rsp_parity_error),
    .sram_drop              (sram_dropping),
    .engine_in_valid        (engine_in_valid),
    .engine_in_ready        (engine_in_ready),
    .engine_in_data         (engine_in_data),
    .engine_in_last         (engine_in_last),
    .engine_in_log_segment  (engine_in_log_segment),
    .engine_in_inverse      (engine_in_inverse),
    .engine_out_valid       (engine_out_valid),
    .engine_out_ready       (engine_out_ready),
    .engine_out_data        (engine_out_data),
    .engine_out_last        (engine_out_last),
    .drain_in_valid         (drain_in_valid),
    .drain_in_ready         (drain_in_ready),
    .drain_in_data          (drain_in_data),
    .drain_in_last          (drain_in_last),
    .drain_op               (drain_op),
    .drain_op_inverse       (drain_op_inverse),
    .drain_op_log_length    (drain_op_log_length),
    .drain_op_log_segment   (drain_op_log_segment),
    .drain_op_first_segment (drain_op_first_segment),
    .drain_mul_valid        (drain_mul_valid),
    .drain_mul_ready        (drain_mul_ready),
    .drain_mul_data         (drain_mul_data),
    .drain_out_valid        (drain_out_valid),
    .drain_out_ready        (drain_out_ready),
    .drain_out_data         (drain_out_data),
    .drain_out_last         (drain_out_last),
    .output_write_valid     (output_write_valid),
    .output_write_address   (output_write_address),
    .output_write_data      (output_write_data),
    .scrubbed               (sequencer_scrubbed),
    .busy                   (sequencer_busy),
    .sram_parity_error      (sequencer_parity_error),
    .perf_job_clocks        (perf_job_clocks),
    .perf_busy_clocks       (perf_busy_clocks)
  );

  ntt_engine engine (
    .clk             (clk_core),
    .reset           (engine_reset),
    .in_valid        (engine_in_valid),
    .in_ready        (engine_in_ready),
    .in_data         (engine_in_data),
    .in_last         (engine_in_last),
    .in_log_segment  (engine_in_log_segment),
    .in_inverse      (engine_in_inverse),
    .out_valid       (engine_out_valid),
    .out_ready       (engine_out_ready),
    .out_data        (engine_out_data),
    .out_last        (engine_out_last),
    .busy            (engine_busy),
    .conflict_stalls (conflict_stalls)
  );

  drain_multiplier drain (
    .clk              (clk_core),
    .reset            (reset_core),
    .in_valid         (drain_in_valid),
    .in_ready         (drain_in_ready),
    .in_data          (drain_in_data),
    .in_last          (drain_in_last),
    .op               (drain_op),
    .op_inverse       (drain_op_inverse),
    .op_log_length    (drain_op_log_length),
    .op_log_segment   (drain_op_log_segment),
    .op_first_segment (drain_op_first_segment),
    .mul_valid        (drain_mul_valid),
    .mul_ready        (drain_mul_ready),
    .mul_data         (drain_mul_data),
    .out_valid        (drain_out_valid),
    .out_ready        (drain_out_ready),
    .out_data         (drain_out_data),
    .out_last         (drain_out_last)
  );

  wire output_clear_active, output_clear_mem;

  cdc_sync output_clear_to_mem (.clk(clk_mem), .in(output_clear_active), .out(output_clear_mem));

  output_stage final_key_store (
    .clk_core      (clk_core),
    .reset         (stage_reset),
    .write_valid   (output_write_valid),
    .write_address (output_write_address),
    .write_data    (output_write_data),
    .clear_request (output_clear_request),
    .clear_done    (output_clear_done),
    .clear_active  (output_clear_active),
    .clk_mem       (clk_mem),
    .reset_mem     (stage_reset_mem),
    .read_enable   (stage_read),
    .read_address  (stage_address),
    .clear_mem     (output_clear_mem),
    .read_data     (stage_data)
  );

  // external memories
  wire [1:0]       wipe_request;
  wire [1:0][21:0] wipe_resume_address;
  wire [1:0][21:0] wipe_progress_address;
  wire [1:0]       wipe_progress_toggle, wipe_done, wipe_active;

  sram_controller sram0 (
    .clk_core              (clk_core),
    .reset_core            (reset_core),
    .cmd_valid             (sram_cmd_valid[0]),
    .cmd_ready             (sram_cmd_ready[0]),
    .cmd_write             (sram_cmd_write[0]),
    .cmd_address           (sram_cmd_address[0]),
    .cmd_data              (sram_cmd_data[0]),
    .rsp_valid             (sram_rsp_valid[0]),
    .rsp_ready             (sram_rsp_ready[0]),
    .rsp_data              (sram_rsp_data[0]),
    .rsp_parity_error      (sram_rsp_parity_error[0]),
    .dropping              (sram_dropping[0]),
    .clk_mem               (clk_mem),
    .reset_mem             (reset_mem_sram0),
    .zeroize               (zeroize_ref),
    .wipe_request          (wipe_request[0]),
    .wipe_resume_address   (wipe_resume_address[0]),
    .wipe_progress_address (wipe_progress_address[0]),
    .wipe_progress_toggle  (wipe_progress_toggle[0]),
    .wipe_done             (wipe_done[0]),
    .wipe_active           (wipe_active[0]),
    .sram_clk              (sram0_clk),
    .sram_address          (sram0_address),
    .sram_dq               (sram0_dq),
    .sram_ce_n             (sram0_ce_n),
    .sram_we_n             (sram0_we_n),
    .sram_adv_ld_n         (sram0_adv_ld_n),
    .sram_oe_n             (sram0_oe_n)
  );

  sram_controller sram1 (
    .clk_core              (clk_core),
    .reset_core            (reset_core),
    .cmd_valid             (sram_cmd_valid[1]),
    .cmd_ready             (sram_cmd_ready[1]),
    .cmd_write             (sram_cmd_write[1]),
    .cmd_address           (sram_cmd_address[1]),
    .cmd_data              (sram_cmd_data[1]),
    .rsp_valid             (sram_rsp_valid[1]),
    .rsp_ready             (sram_rsp_ready[1]),
    .rsp_data              (sram_rsp_data[1]),
    .rsp_parity_error      (sram_rsp_parity_error[1]),
    .dropping              (sram_dropping[1]),
    .clk_mem               (clk_mem),
    .reset_mem             (reset_mem_sram1),
    .zeroize               (zeroize_ref),
    .wipe_request          (wipe_request[1]),
    .wipe_resume_address   (wipe_resume_address[1]),
    .wipe_progress_address (wipe_progress_address[1]),
    .wipe_progress_toggle  (wipe_progress_toggle[1]),
    .wipe_done             (wipe_done[1]),
    .wipe_active           (wipe_active[1]),
    .sram_clk              (sram1_clk),
    .sram_address          (sram1_address),
    .sram_dq               (sram1_dq),
    .sram_ce_n             (sram1_ce_n),
    .sram_we_n             (sram1_we_n),
    .sram_adv_ld_n         (sram1_adv_ld_n),
    .sram_oe_n             (sram1_oe_n)
  );

  // key handling
  wire        discard_done;
  wire        block_active;
  wire [7:0]  control_word;
  wire [15:0] zeroize_status_core;

  // clk_usb's reset seen in clk_core, which ends CONTROL's request for it
  logic usb_reset_copy;
  wire  usb_reset_core;

  always_ff @(posedge clk_usb or posedge reset_usb)
    if (reset_usb)
      usb_reset_copy <= 1'b1;
    else
      usb_reset_copy <= 1'b0;

  cdc_sync usb_reset_to_core (.clk(clk_core), .in(usb_reset_copy), .out(usb_reset_core));

  cdc_sync #(.WIDTH(16)) status_to_core (.clk(clk_core), .in(zeroize_status_ref), .out(zeroize_status_core));

  key_control control (
    .clk                        (clk_core),
    .reset                      (control_reset),
    .zeroize                    (zeroize_core),
    .discard_done               (discard_done),
    .output_clear_request       (output_clear_request),
    .output_clear_done          (output_clear_done),
    .emitter_busy               (port_b_busy_core),
    .kf_valid                   (kf_valid),
    .kf_ready                   (kf_ready),
    .kf_kind                    (kf_kind),
    .kf_link                    (kf_link),
    .kf_sequence                (kf_sequence),
    .kf_offset                  (kf_offset),
    .kf_block_bits              (kf_block_bits),
    .kf_final                   (kf_final),
    .kf_epoch                   (kf_epoch),
    .kf_generation              (kf_generation),
    .kf_data                    (kf_data),
    .kf_frame_ok                (kf_frame_ok),
    .kf_block_crc               (kf_block_crc),
    .descriptor_valid           (descriptor_valid),
    .descriptor_ready           (descriptor_ready),
    .descriptor_link            (descriptor_link),
    .descriptor_sequence        (descriptor_sequence),
    .descriptor_n               (descriptor_n),
    .descriptor_m               (descriptor_m),
    .descriptor_bad_factor      (descriptor_bad_factor),
    .descriptor_seed_crc        (descriptor_seed_crc),
    .descriptor_result_valid    (descriptor_result_valid),
    .descriptor_result_ready    (descriptor_result_ready),
    .descriptor_result_accepted (descriptor_result_accepted),
    .descriptor_result_slot     (descriptor_result_slot),
    .descriptor_result_code     (descriptor_result_code),
    .seed_valid                 (seed_valid),
    .seed_ready                 (seed_ready),
    .seed_link                  (seed_link),
    .seed_sequence              (seed_sequence),
    .seed_slot                  (seed_slot),
    .seed_word                  (seed_word),
    .seed_data                  (seed_data),
    .seed_last                  (seed_last),
    .seed_abort                 (seed_abort),
    .reg_valid                  (reg_valid),
    .reg_ready                  (reg_ready),
    .reg_write                  (reg_write),
    .reg_address                (reg_address),
    .reg_write_data             (reg_write_data),
    .reg_read_valid             (reg_read_valid),
    .reg_read_data              (reg_read_data),
    .status_word                ({15'd0, sequencer_scrubbed, zeroize_status_core}),
    .conflict_stalls            (conflict_stalls),
    .perf_job_clocks            (perf_job_clocks),
    .control_word               (control_word),
    .usb_reset_seen             (usb_reset_core),
    .job_valid                  (job_valid),
    .job_ready                  (job_ready),
    .job_key_slot               (job_key_slot),
    .job_seed_slot              (job_seed_slot),
    .job_n                      (job_n),
    .job_m                      (job_m),
    .done_valid                 (done_valid),
    .done_error                 (done_error),
    .ingest_valid               (ingest_valid),
    .ingest_ready               (ingest_ready),
    .ingest_seed                (ingest_seed),
    .ingest_slot                (ingest_slot),
    .ingest_word                (ingest_word),
    .ingest_data                (ingest_data),
    .emit_valid                 (emit_valid),
    .emit_ready                 (emit_ready),
    .emit_link                  (emit_link),
    .emit_sequence              (emit_sequence),
    .emit_n                     (emit_n),
    .emit_m                     (emit_m),
    .emit_done                  (emit_done),
    .report_valid               (report_valid),
    .report_ready               (report_ready),
    .report_link                (report_link),
    .report_sequence            (report_sequence),
    .report_code                (report_code),
    .credit_valid               (credit_valid),
    .credit_ready               (credit_ready),
    .credit_link                (credit_link),
    .credit_free                (credit_free),
    .credit_sequence            (credit_sequence),
    .credit_sequence_valid      (credit_sequence_valid),
    .credit_epoch               (credit_epoch),
    .credit_generation          (credit_generation),
    .block_active               (block_active)
  );

  // zeroization
  logic [3:0] rx_a_divider = '0;
  logic [3:0] rx_b_divider = '0;

  always_ff @(posedge clk_rx_a) rx_a_divider <= rx_a_divider + 1'b1;
  always_ff @(posedge clk_rx_b) rx_b_divider <= rx_b_divider + 1'b1;

  wire parity_ref, host_zeroize_ref, host_clear_ref;
  wire [4:0] reset_requests;
  wire rx_a_lost, rx_b_lost;
  wire reference_stall;

  // The parity event crosses as a level, because failing responses can come in
  // consecutive clocks, faster than a toggle can carry them. The level has no reset and
  // is held until clk_core sees zeroize with the parity cause, so that a clk_core reset
  // cannot lose it and it has fallen long before the host can clear. parity_open keeps
  // the sequencer's output out while reset_core is asserted, as cdc_pulse's source_open
  // does.
  logic parity_open;
  logic parity_pending = 1'b0;

  always_ff @(posedge clk_core or posedge reset_core)
    if (reset_core)
      parity_open <= 1'b0;
    else
      parity_open <= 1'b1;

  always_ff @(posedge clk_core)
    parity_pending <= (sequencer_parity_error && parity_open) ||
                      (parity_pending && !(zeroize_core && zeroize_status_core[2]));

  cdc_sync parity_to_ref (.clk(clk_ref), .in(parity_pending), .out(parity_ref));

  cdc_pulse zeroize_command_to_ref (
    .source_clk   (clk_usb),
    .source_reset (reset_usb),
    .source_pulse (usb_zeroize),
    .dest_clk     (clk_ref),
    .dest_reset   (reset_ref),
    .dest_pulse   (host_zeroize_ref)
  );

  cdc_pulse clear_command_to_ref (
    .source_clk   (clk_usb),
    .source_reset (reset_usb),
    .source_pulse (usb_clear_zeroized),
    .dest_clk     (clk_ref),
    .dest_reset   (reset_ref),
    .dest_pulse   (host_clear_ref)
  );

  // domain reset requests from the control register, for service and test
  cdc_sync #(.WIDTH(5)) reset_requests_to_ref (.clk(clk_ref), .in(control_word[4:0]), .out(reset_requests));

  assign request_reset_mem  = reset_requests[0];
  assign request_reset_core = reset_requests[1];
  assign request_reset_rx_a = reset_requests[2] || rx_a_lost;
  assign request_reset_rx_b = reset_requests[3] || rx_b_lost;
  assign request_reset_usb  = reset_requests[4];

  zeroize_control zeroization (
    .clk_ref               (clk_ref),
    .reset_ref             (reset_ref),
    .rx_a_activity         (rx_a_divider[3]),
    .rx_b_activity         (rx_b_divider[3]),
    .parity_error          (parity_ref),
    .host_zeroize          (host_zeroize_ref),
    .host_clear            (host_clear_ref),
    .mem_locked            (mem_locked),
    .mem_fallback          (mem_fallback),
    .mem_running           (mem_running),
    .core_locked           (core_locked),
    .reset_request_mem     (reset_requests[0]),
    .reset_request_core    (reset_requests[1]),
    .wipe_active           (wipe_active),
    .wipe_done             (wipe_done),
    .wipe_progress_address (wipe_progress_address),
    .wipe_progress_toggle  (wipe_progress_toggle),
    .wipe_request          (wipe_request),
    .wipe_resume_address   (wipe_resume_address),
    .discard_done          (discard_done),
    .zeroize               (zeroize_ref),
    .rx_a_lost             (rx_a_lost),
    .rx_b_lost             (rx_b_lost),
    .status                (zeroize_status_ref),
    .clk_watch             (clk_usb),
    .reference_stall       (reference_stall)
  );

  // status lights
  assign led[0] = mem_locked && core_locked;
  assign led[1] = zeroize_ref;
  assign led[2] = block_active;
  assign led[3] = zeroize_status_ref[8] || reference_stall;

endmodule
