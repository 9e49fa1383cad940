================
Interface Manual
================

The card has four external interfaces and a reference clock. Reconciled key enters on
port A and final key leaves on port B, two RGMII gigabit ports with their own framing and
a CRC per block. The host reaches the registers, sends descriptors and seeds, and receives
reports over an 8-bit synchronous USB FIFO. Two 4M x 36 synchronous SRAMs hold the slots
and the transform arrays and are private to the card. Everything the host, the sender on
port A and the appliance on port B can observe is given here, and the ball of every pin
in Pin and bank plan, section Ball assignment.

Ports
=====

=================  ================================  ========  =====  ===================================
Interface          Pins                              Clock     Level  Carries
=================  ================================  ========  =====  ===================================
port A receive     rgmii_a_rxc, rgmii_a_rx_ctl,      clk_rx_a  2.5 V  key frames from the reconciliation
                   rgmii_a_rxd                                        board
port A transmit    rgmii_a_txc, rgmii_a_tx_ctl,      clk_mem   2.5 V  acknowledgements, credits and
                   rgmii_a_txd                                        reports to the sender
port B transmit    rgmii_b_txc, rgmii_b_tx_ctl,      clk_mem   2.5 V  final key frames to the
                   rgmii_b_txd                                        key-management appliance
port B receive     rgmii_b_rxc, rgmii_b_rx_ctl,      clk_rx_b  2.5 V  frames from the appliance, never
                   rgmii_b_rxd                                        key
PHY management     phy_mdc, phy_mdio, phy_reset_n    clk_usb   2.5 V  MDIO master and PHY reset, driven
                                                                      by host registers
USB FIFO           usb_clk, usb_data, usb_rxf_n,     clk_usb   3.3 V  command packets and responses
                   usb_txe_n, usb_rd_n, usb_wr_n,
                   usb_oe_n, usb_siwu_n
SRAM0 and SRAM1    clock, address, data, ce_n,       clk_mem   2.5 V  slots and arrays, never visible to
                   we_n, adv_ld_n and oe_n of each                    the host
reference          clk_ref                           clk_ref   3.3 V  25 MHz, both PLLs and the monitors
status             led[3:0]                                    3.3 V  led0 mem_pll and core_pll locked,
                                                                      led1 zeroized, led2 a job running
                                                                      or an emission pending or under
                                                                      way, led3 zeroization failure or
                                                                      reference stall
=================  ================================  ========  =====  ===================================

The timing at every pin is budgeted in Pin and bank plan, section Timing budgets. The
receive clocks may drift by 100 ppm against clk_ref and against each other.

While a domain is in reset its pins are idle and its ports accept no transfer, as listed
in Clocks and resets, section FIFO reset handshake. The effect of each reset on blocks is
given in the specification, section Resets of one domain.

A block is accepted for any n from 1 to 2^20 and any compression factor that gives m from
1 to n. The key, seed and output bit orders, the rule from the factor to m and the block
outcomes are given in the specification.

Requests that meet
==================

Where two requests can meet on one slot, port or register, the outcome is fixed as below.
key_control takes one event at a time in clk_core, so two events that arrive in the same
clock are taken in either order, and the table gives an outcome that holds for both
orders. The appliance and the host must not depend on an order that is called free.

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
A block's first key frame and its          The order is free and the result is the same.
descriptor, in either order                Whichever comes first binds its slot, and the
                                           second is paired with it. A length mismatch is
                                           found by the second, and the block is discarded
                                           for length.
A descriptor for a (link, sequence) whose  Rejected as a duplicate. The first descriptor and
seed slot is already held                  its seed stand. With only the key slot bound, the
                                           descriptor is paired as above, and after the block
                                           has retired it is rejected as stale.
Two blocks that become ready in the same   Started oldest first by the clock at which each
clock, on one link or two                  became ready, and in the same clock the lower key
                                           slot first. The order of emission between blocks
                                           is free. Every frame on port B carries its link and
                                           sequence, and each block's key does not depend on
                                           the order.
Two reports or credits due on port A at    Sent one after the other in the order key_control
once                                       produced them. A credit frame carries every link's
                                           state as port A holds it when the frame starts, so
                                           a newer one replaces one not yet sent.
A block's acknowledgement and a credit     Both are sent. The next credit frame shows the
frame on port A                            acknowledged sequence in the link's grant, and a
                                           frame that started before it shows the older
                                           grant, which only delays the sender.
Two frames of one block out of order       The block is discarded for a missing frame at the
                                           first frame whose offset is not the next expected
                                           one. Later frames of the block are dropped, and a
                                           first frame of it is reported stale.
A first frame of a new block when no       The frame binds no slot, is dropped and is not
slot is free to its link                   acknowledged, and the sender sends the block again
                                           when the sender rule of Key handling, section
                                           Credits, allows it. A frame sent under that rule
                                           finds a slot, unless it was sent under an epoch
                                           that ended before it arrived.
A first frame and a zeroization that       A first frame that key_control takes while
withdraws the link's credit                zeroized binds no slot and is acknowledged. Its
                                           block is retired as zeroized, and the link's grant
                                           in later credit frames is its new ACKNOWLEDGED. A
                                           frame complete in port A's frame buffer or under
                                           delivery when zeroize rises, or received across
                                           its fall and reaching the core after it, is
                                           dropped without an acknowledgement or a report,
                                           and the sender sends it again after the clear.
Credit frames and an initialization of     The epoch goes up by one and every link becomes
key_control (clk_core reset)               unset. Port A sends no credit frame until every
                                           link's new state has reached it, and never mixes
                                           two epochs in one frame. The sender sends again,
                                           tagged with the new epoch, every block started
                                           under the old epoch without an outcome.
A key frame tagged with an epoch that has  Dropped without an acknowledgement, a binding or a
ended, and the same block sent again       report, and counted in FRAMES_OTHER_EPOCH. Only the
under the new epoch                        frames tagged with the new epoch are taken. While
                                           the card is zeroized port A takes no key frame.
A block whose emission on port B finished  The block can be emitted a second time, identical
before a clk_core reset and whose report   when the host describes it again with the same
was lost in the reset                      seed. The appliance keeps the first copy of a
                                           (link, sequence) that ends with a good block CRC
                                           and discards any later one.
A seed chunk for a slot that has timed     The bridge still holds the reservation and passes
out                                        the words, and key_control refuses them and
                                           reports 0xB1 (seed refused) as a block report to
                                           the host and on port A. The block was already
                                           reported (seed timeout, or descriptor timeout when
                                           no key had arrived, in which case the host may
                                           send the descriptor again). Once the slot has been
                                           reserved for another block, the bridge rejects
                                           the chunk with the no-slot code.
A seed chunk and a clk_usb reset           Every seed slot that is described or filling is
                                           aborted and reported. A chunk cut by the reset is
                                           lost, and a later chunk for an aborted slot is
                                           rejected with the no-slot code.
A descriptor or seed chunk and a           Rejected with the zeroized code, or accepted and
zeroization in the same clock              then discarded as zeroized. Either way it is
                                           reported and holds no slot.
The host zeroize command behind queued     The zeroize command bypasses every queue and acts
commands                                   as soon as its own packet has passed its check,
                                           ahead of commands received before it.
Zeroization while port B emits a block     The block whose emission has started finishes and
                                           is reported emitted, and the output stage is then
                                           cleared. A block waiting for emission is reported
                                           zeroized and never sent. A loss of clk_mem lock or
                                           a clk_mem reset cuts the block, which is reported
                                           zeroized and is never closed by a good block CRC.
A zeroization while the memory PLL stays   clk_mem runs from the internal oscillator, the
out of lock                                wipes and clears of clk_mem finish there, and
                                           ZEROIZE_STATUS shows bit 13. The host's clear is
                                           refused until the PLL has locked and clk_mem has
                                           been switched back to it.
A zeroization while clk_mem stays in       The abort, the clears of the chip's stores and
reset                                      key_control's discard end without clk_mem, and
                                           ZEROIZE_STATUS shows the failure at 50 ms. The
                                           host gets the reports of the discarded blocks at
                                           once; port A's copies wait in a queue of 64
                                           reports and leave once clk_mem runs again
                                           (design review R42).
A zeroization trigger while zeroized       No further effect. The wipes continue, timed from
                                           the first trigger.
The host's clear and a wipe in progress    The clear is refused until both wipes report done
                                           and any emission has finished, and the card stays
                                           zeroized.
A host read of a counter while it          A register is read in one clock of the domain that
changes                                    updates it (clk_core for key_control, clk_usb for
                                           the bridge's own registers), so a read returns the
                                           value before or after the change, never a mix. A
                                           counter wider than 32 bits latches its upper word
                                           when its lower word is read, so the lower word is
                                           read first. Counters wrap at their width.
Two register commands for one register     Executed one at a time in the order of their
                                           packets.
=========================================  ==================================================

After a clk_core reset, whether requested through CONTROL or made by a loss of lock, the
host must wait for both wipes and the discard to be reported done and clear the card, and
then send again, unchanged, the descriptor and the whole seed of every block that it
described and of which it has no outcome (0x01, a discard code or a descriptor code). The
order against the key that the sender sends again is free. It does this only after the
clear, so that every report that survived the reset has been read first. After a
reconfiguration of the FPGA the epoch starts again at 1, so the host must also tell the
sender to take the next credit frame as a new epoch (Key handling, section Sender rule).

.. include:: interface_frames.rst

.. include:: interface_usb.rst

Registers
=========

.. include:: key_handling.rst
   :start-after: .. register map begins
   :end-before: .. register map ends
