  // Key frames and credit frames of an epoch that a clk_core reset has ended (findings M4
  // and M6 of the message model). The sender's view is kept before the reset. Port A takes
  // no key frame while the card is zeroized, so a block tagged with the old epoch is sent
  // after the clear, when its link has a credit, and must be neither acknowledged nor
  // reported. The old view, replayed to the sender, must be ignored.
  // PLANT=epoch-drop lets key_control take the frame, PLANT=epoch-older lets the sender take
  // the old view.
`ifndef GATE_LEVEL
  credit_view epoch_view_before_reset;

  task automatic keep_epoch_before_reset();
    epoch_view_before_reset = sender_credits;
    if (epoch_view_before_reset == null)
      fail("no credit frame reached the sender before the clk_core reset");
  endtask

  task automatic old_epoch_after_reset();
    block_entry      probe;
    ether_frame      frames[$];
    logic [15:0]     old_epoch;
    logic [15:0]     new_epoch;
    logic [31:0]     dropped;
    longint unsigned deadline = longint'($time) + 64'd5_000_000_000;
    longint unsigned sent_again;
    longint unsigned ignored;

    if (epoch_view_before_reset == null)
      return;
    old_epoch = epoch_view_before_reset.epoch;
    while ((sender_credits.epoch == old_epoch) && longint'($time) < deadline)
      #1_000_000;
    new_epoch = sender_credits.epoch;
    if (new_epoch != old_epoch + 16'd1) begin
      fail($sformatf("sender in epoch %0d after the clk_core reset, %0d expected", new_epoch, old_epoch + 16'd1));
      return;
    end
    if (plant == "epoch-drop")
      `TB_FORCE(card.control.d_other_epoch, 1'b0);

    probe = add_block(5, 102, load_case("n64_m33_p24"), EXPECT_NOT_EMITTED);
    block_frames(probe, default_options(), frames);
    tag_frames(frames, old_epoch[7:0]);
    probe.key_sent = 1'b1;
    probe.first_frame_time = longint'($time);
    foreach (frames[i])
      phy_a.send(frames[i]);
    wait_port_a_idle();
    #(2 * CREDIT_REFRESH + 64'd200_000_000);
    if (plant == "epoch-drop")
      `TB_RELEASE(card.control.d_other_epoch);

    host_register_read(16'h1020, dropped);
    $display("block %s tagged with epoch %0d in epoch %0d: %0d host and %0d port A reports, link 5 %s, FRAMES_OTHER_EPOCH %0d",
             probe.name(), old_epoch, new_epoch, probe.host_reports + probe.host_accepted,
             probe.port_a_reports + probe.port_a_accepted,
             card_credits.set[5] ? $sformatf("acknowledged %0d", card_credits.acknowledged(5)) : "unset", dropped);
    if (probe.host_reports + probe.host_accepted + probe.port_a_reports + probe.port_a_accepted != 0)
      fail($sformatf("block %s of the old epoch reported", probe.name()));
    if (card_credits.epoch != new_epoch || card_credits.set[5])
      fail($sformatf("block %s of the old epoch acknowledged", probe.name()));
    if (dropped != 32'(frames.size()))
      fail($sformatf("FRAMES_OTHER_EPOCH %0d after %0d frames of the old epoch", dropped, frames.size()));

    sent_again = blocks_sent_again;
    ignored = older_epoch_frames;
    deliver_credits(epoch_view_before_reset);
    if (sender_credits.epoch != new_epoch || older_epoch_frames != ignored + 1 || blocks_sent_again != sent_again)
      fail($sformatf("credit frame of epoch %0d taken by the sender in epoch %0d, %0d blocks sent again",
                     old_epoch, new_epoch, blocks_sent_again - sent_again));
    else
      $display("credit frame of epoch %0d replayed in epoch %0d: ignored", old_epoch, new_epoch);
  endtask
`endif
