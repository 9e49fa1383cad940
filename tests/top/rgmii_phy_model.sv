`timescale 1ps / 1ps
`default_nettype none

// RGMII PHY in the internal-delay mode (RGMII-ID) at 1000 Mb/s. Toward the card, data
// change a quarter period before each RXC edge. From the card, data is sampled 2 ns after
// each TXC edge, which is the PHY's own transmit delay.
module rgmii_phy_model #(
  parameter string NAME = "phy",
  parameter int    INTERFRAME_BYTES = 12
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd
);
  import board_pkg::*;

  // receive clock control
  real         ppm = 0.0;
  real         ppm_step = 0.0;
  real         ppm_limit = 100.0;
  int unsigned step_cycles = 1000;
  bit          stopped = 1'b0;
  longint unsigned cycles = 0;

  // frames toward the card
  ether_frame  send_queue[$];
  longint unsigned frames_sent = 0;
  longint unsigned bytes_sent = 0;

  // frames from the card
  ether_frame  received[$];
  longint unsigned frames_received = 0;
  int unsigned errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] %s error: %s", $time, NAME, message);
  endfunction

  function automatic void send(input ether_frame frame);
    send_queue.push_back(frame);
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && !sending;
  endfunction

  // clock generator and transmit toward the card
  real  fraction = 0.0;
  bit   sending = 1'b0;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = '0;
  end

  function automatic int quarter();
    real exact = 2000.0 * (1.0 + ppm * 1.0e-6) + fraction;
    int  whole = int'($floor(exact));
    fraction = exact - real'(whole);
    return whole;
  endfunction

  // Data change a quarter period before the edge that samples them. Data that do not
  // change need no event of their own, which halves the cost of idle, and the quarter
  // period after each falling edge is carried into the next cycle.
  int carry = 0;

  task automatic cycle(input logic [7:0] data, input logic valid, input logic error_flag);
    int q1;
    int q2;
    int q3;

    // The card's testbench is built without #0 scheduling, so a carry of zero, which
    // only follows a stop or the start, takes no delay at all.
    while (stopped) begin
      if (carry != 0)
        #(carry);
      carry = 0;
      rxc = 1'b0;
      rx_ctl = 1'b0;
      rxd = '0;
      #8000;
    end
    q1 = quarter();
    q2 = quarter();
    q3 = quarter();
    if (rxd != data[3:0] || rx_ctl != valid) begin
      if (carry != 0)
        #(carry);
      rxd = data[3:0];
      rx_ctl = valid;
      #(q1);
    end else
      #(carry + q1);
    rxc = 1'b1;
    if (rxd != data[7:4] || rx_ctl != (valid ^ error_flag)) begin
      #(q2);
      rxd = data[7:4];
      rx_ctl = valid ^ error_flag;
      #(q3);
    end else
      #(q2 + q3);
    rxc = 1'b0;
    carry = quarter();

    cycles++;
    if (ppm_step != 0.0 && cycles % step_cycles == 0) begin
      ppm += ppm_step;
      if (ppm >= ppm_limit || ppm <= -ppm_limit)
        ppm_step = -ppm_step;
    end
  endtask

  initial begin
    #(1000);
    forever begin
      if (send_queue.size() == 0) begin
        cycle(8'h00, 1'b0, 1'b0);
      end else begin
        ether_frame  frame;
        logic [7:0]  bytes[$];
        logic [31:0] fcs;

        frame = send_queue.pop_front();
        bytes = frame.bytes;
        fcs = crc32_of(bytes);
        sending = 1'b1;
        frame.start_time = longint'($time);
        if (frame.corrupt_fcs)
          fcs[0] = !fcs[0];
        for (int i = 0; i < 4; i++)
          bytes.push_back(fcs[8*i +: 8]);
        for (int i = 0; i < 7; i++)
          cycle(8'h55, 1'b1, 1'b0);
        cycle(8'hD5, 1'b1, 1'b0);
        foreach (bytes[i])
          cycle(bytes[i], 1'b1, i == frame.error_at);
        frame.end_time = longint'($time);
        frames_sent++;
        bytes_sent += bytes.size();
        for (int i = 0; i < INTERFRAME_BYTES; i++)
          cycle(8'h00, 1'b0, 1'b0);
        sending = 1'b0;
      end
    end
  end

  // receive from the card
  // Sampling runs only from the rise of TX_CTL to the end of the frame, 2 ns after each
  // TXC edge, so an idle port costs no events.
  bit checks_enabled = 1'b0;

  initial forever begin
    ether_frame current;
    int         preamble_count;
    bit         after_sfd;
    logic [3:0] low_nibble;
    logic       enable_sample;
    logic       error_sample;
    logic [7:0] data;

    @(posedge tx_ctl);
    if (!txc)
      @(posedge txc);
    current = new;
    current.preamble_ok = 1'b1;
    current.start_time = 0;
    preamble_count = 0;
    after_sfd = 1'b0;
    forever begin
      #2000;
      low_nibble = txd;
      enable_sample = tx_ctl;
      @(negedge txc);
      #2000;
      data = {txd, low_nibble};
      error_sample = tx_ctl ^ enable_sample;
      if (current.start_time == 0)
        current.start_time = longint'($time);
      if (checks_enabled && ^{data, enable_sample, error_sample} === 1'bx)
        error("TXD or TX_CTL unknown during a frame");
      if (enable_sample !== 1'b1)
        break;
      if (error_sample === 1'b1)
        current.error_seen = 1'b1;
      if (!after_sfd) begin
        if (data == 8'hD5) begin
          after_sfd = 1'b1;
          if (preamble_count != 7)
            current.preamble_ok = 1'b0;
        end else if (data == 8'h55)
          preamble_count++;
        else
          current.preamble_ok = 1'b0;
      end else
        current.bytes.push_back(data);
      @(posedge txc);
    end
    current.end_time = longint'($time);
    if (current.bytes.size() >= 4) begin
      logic [31:0] fcs;
      for (int i = 0; i < 4; i++)
        fcs[8*i +: 8] = current.bytes[current.bytes.size() - 4 + i];
      repeat (4) void'(current.bytes.pop_back());
      current.fcs_ok = crc32_of(current.bytes) == fcs;
    end
    received.push_back(current);
    frames_received++;
  end

endmodule

`default_nettype wire
