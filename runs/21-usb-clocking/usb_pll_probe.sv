`default_nettype none

module usb_pll_probe (
  input  wire        clk_ref,
  input  wire        usb_clk,
  inout  wire  [7:0] usb_data,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output logic [3:0] led
);

  wire clk_io;
  wire usb_lock;

`ifdef DIRECT
  assign clk_io = usb_clk;
  assign usb_lock = 1'b1;
`else
  wire clk_feedback;
  wire clk_main;
  wire clk_shifted;

  // usb pll, 60 MHz in and out, vco 600 MHz, CLKOS phase in eighths of a vco period
  (* FREQUENCY_PIN_CLKI = "60" *)
  (* FREQUENCY_PIN_CLKOP = "60" *)
  (* FREQUENCY_PIN_CLKOS = "60" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
`ifdef USB_PLL_BEL
  (* BEL = `USB_PLL_BEL *)
`endif
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (10),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (10),
`ifdef SHIFT_CPHASE
    .CLKOS_CPHASE    (`SHIFT_CPHASE),
    .CLKOS_FPHASE    (`SHIFT_FPHASE),
`else
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
`endif
`ifdef INTERNAL_FEEDBACK
    .FEEDBK_PATH     ("INT_OP")
`elsif USER_FEEDBACK
    .FEEDBK_PATH     ("USERCLOCK")
`else
    .FEEDBK_PATH     ("CLKOP")
`endif
  ) usb_pll (
    .CLKI        (usb_clk),
    .CLKFB       (clk_feedback),
    .RST         (1'b0),
    .STDBY       (1'b0),
    .PHASESEL0   (1'b0),
    .PHASESEL1   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .CLKOP       (clk_main),
    .CLKOS       (clk_shifted),
`ifdef INTERNAL_FEEDBACK
    .CLKINTFB    (clk_feedback),
`else
    .CLKINTFB    (),
`endif
    .LOCK        (usb_lock)
  );

  // feedback source
`ifdef SHIFTED_NETWORK
  DCCA feedback_buffer (.CLKI(clk_main), .CE(1'b1), .CLKO(clk_feedback));
  DCCA clock_buffer (.CLKI(clk_shifted), .CE(1'b1), .CLKO(clk_io));
`elsif NETWORK_FEEDBACK
  DCCA clock_buffer (.CLKI(clk_main), .CE(1'b1), .CLKO(clk_io));
  assign clk_feedback = clk_io;
`elsif INTERNAL_FEEDBACK
  assign clk_io = clk_main;
`else
  assign clk_feedback = clk_main;
  assign clk_io = clk_main;
`endif
`endif

  // stand-ins for mem_pll and core_pll
  wire clk_reference;
`ifdef REFERENCE_NETWORK
  DCCA reference_buffer (.CLKI(clk_ref), .CE(1'b1), .CLKO(clk_reference));
`else
  assign clk_reference = clk_ref;
`endif

  wire clk_mem;
  wire clk_core;
  wire mem_lock;
  wire core_lock;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
`ifdef MEM_PLL_BEL
  (* BEL = `MEM_PLL_BEL *)
`endif
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5),
    .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .FEEDBK_PATH("CLKOP")
  ) mem_pll (
    .CLKI(clk_reference), .CLKFB(clk_mem), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .CLKOP(clk_mem), .LOCK(mem_lock));

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
`ifdef CORE_PLL_BEL
  (* BEL = `CORE_PLL_BEL *)
`endif
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5),
    .CLKOP_CPHASE(2), .CLKOP_FPHASE(0), .FEEDBK_PATH("CLKOP")
  ) core_pll (
    .CLKI(clk_reference), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .CLKOP(clk_core), .LOCK(core_lock));

  logic [7:0] mem_count;
  logic [7:0] core_count;

  always_ff @(posedge clk_mem) mem_count <= mem_count + 1'b1;
  always_ff @(posedge clk_core) core_count <= core_count + 1'b1;

  // pin registers in the form of usb_fifo_phy
  logic [7:0] data_next;
  logic       drive_next;
  logic       rd_next;
  logic       wr_next;
  logic       oe_next;
  logic [7:0] data_out;
  logic [7:0] data_release;
  logic [7:0] data_in;

  for (genvar i = 0; i < 8; i++) begin : data_pin
    OFS1P3DX #(.GSR("DISABLED")) data_register (
      .SCLK(clk_io), .CD(1'b0), .SP(1'b1), .D(data_next[i]), .Q(data_out[i]));
    OFS1P3BX #(.GSR("DISABLED")) release_register (
      .SCLK(clk_io), .PD(1'b0), .SP(1'b1), .D(!drive_next), .Q(data_release[i]));
    BB buffer (.I(data_out[i]), .T(data_release[i]), .O(data_in[i]), .B(usb_data[i]));
  end

  OFS1P3BX #(.GSR("DISABLED")) rd_register (
    .SCLK(clk_io), .PD(1'b0), .SP(1'b1), .D(rd_next), .Q(usb_rd_n));
  OFS1P3BX #(.GSR("DISABLED")) wr_register (
    .SCLK(clk_io), .PD(1'b0), .SP(1'b1), .D(wr_next), .Q(usb_wr_n));
  OFS1P3BX #(.GSR("DISABLED")) oe_register (
    .SCLK(clk_io), .PD(1'b0), .SP(1'b1), .D(oe_next), .Q(usb_oe_n));

  assign usb_siwu_n = 1'b1;

  logic [7:0] data_delayed;
  logic       rxf_delayed;
  logic       txe_delayed;

`ifdef CAPTURE_TAPS
  for (genvar i = 0; i < 8; i++) begin : data_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`CAPTURE_TAPS)) delay (
      .A(data_in[i]), .Z(data_delayed[i]));
  end
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`CAPTURE_TAPS)) rxf_delay (
    .A(usb_rxf_n), .Z(rxf_delayed));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`CAPTURE_TAPS)) txe_delay (
    .A(usb_txe_n), .Z(txe_delayed));
`else
  assign data_delayed = data_in;
  assign rxf_delayed = usb_rxf_n;
  assign txe_delayed = usb_txe_n;
`endif

  (* syn_useioff *) logic [7:0] data_sampled;
  (* syn_useioff *) logic       rxf_sampled;
  (* syn_useioff *) logic       txe_sampled;

  always_ff @(posedge clk_io) begin
    data_sampled <= data_delayed;
    rxf_sampled <= rxf_delayed;
    txe_sampled <= txe_delayed;
  end

  // fabric load in place of the bridge
  logic [7:0] sum;
  logic [2:0] phase;

  always_ff @(posedge clk_io) begin
    sum <= sum + data_sampled;
    phase <= phase + 1'b1;
    data_next <= sum ^ {phase, phase[1:0], phase};
    drive_next <= phase[2] && !txe_sampled;
    rd_next <= rxf_sampled || phase[0];
    wr_next <= txe_sampled || !phase[2];
    oe_next <= rxf_sampled;
  end

`ifdef PIN_LOAD
  logic [7:0] watch_count;

  always_ff @(posedge usb_clk) watch_count <= watch_count + 1'b1;

  wire watch_bit = watch_count[7];
`else
  wire watch_bit = 1'b0;
`endif

  always_ff @(posedge clk_ref)
    led <= {usb_lock ^ watch_bit, mem_lock ^ mem_count[7], core_lock ^ core_count[7], sum[7]};

endmodule

`default_nettype wire
