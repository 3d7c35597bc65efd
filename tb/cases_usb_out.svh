// OUT retries and the Bulk-Only status stage: cases that the testbench's runs call by name, included in kourou_udc_tb

task automatic cases_usb_out(input string name, output logic known);
  known = 1'b1;
  case (name)
    "out_repeat": case_out_repeat();
    "csw_ack_lost": case_csw_ack_lost();
    "csw_lost_halt_out": case_csw_lost_halt_out();
    default: known = 1'b0;
  endcase
endtask

// An OUT that NAKs this often has stopped for good (about 1.6 ms of PING and NAK)
localparam int OUT_RETRY_TRIES = 2500;

// OUT packet on EP2 whose NYET the host loses, so that it sends the same packet again with the old toggle. A
// repeat must get ACK, as a new packet would get NYET.
task automatic bot_out_lost_nyet(input logic [7:0] packet[$], input logic lose, input string what, output logic ok);
  int     result;
  longint naks;
  naks = u_host.out_naks + u_host.pings;
  if (lose) begin
    u_host.lose_out_ack_ep = EP_COMMAND;
    u_host.lose_out_ack = 1;
  end
  u_host.bulk_out(EP_COMMAND, packet, 0, OUT_RETRY_TRIES, result);
  ok = result == R_ACK || result == R_NYET;
  if (lose && u_host.lose_out_ack != 0) begin
    u_host.lose_out_ack = 0;
    error($sformatf("%s: the lost NYET was never injected", what));
    ok = 1'b0;
  end else if (!ok) begin
    error($sformatf("%s not taken (%0d) after %0d PINGs and NAKed OUTs", what, result,
                    u_host.out_naks + u_host.pings - naks));
  end else if (lose && result != R_ACK) begin
    error($sformatf("%s: the repeat after a lost NYET was answered %0d, not ACK", what, result));
  end
endtask

// One Bulk-Only READ(10) or WRITE(10) with bounded OUT retries, checked against the model. The NYET of the CBW
// (lose_cbw) or of data-out packet lose_packet can be lost, and so can the host's ACK of the CSW (drop_csw_ack).
task automatic bot_retry_rw(input logic [7:0] opcode, input longint unsigned lba, input int blocks, input int seed,
                            input logic lose_cbw, input int lose_packet, input logic drop_csw_ack, output logic ok);
  logic [7:0]  cdb[16];
  logic [7:0]  cbw[$];
  logic [7:0]  chunk[$];
  logic [7:0]  in_data[$];
  logic [7:0]  csw[$];
  logic [31:0] tag;
  logic [31:0] length;
  logic        write;
  int          result;
  string       name;

  write = opcode == 8'h2a;
  tag = bot_tag;
  bot_tag++;
  length = blocks * 512;
  name = $sformatf("BOT %s tag %0d", write ? "WRITE(10)" : "READ(10)", tag);
  make_cdb(opcode, lba, blocks, cdb);
  cbw = {8'h55, 8'h53, 8'h42, 8'h43, tag[7:0], tag[15:8], tag[23:16], tag[31:24], length[7:0], length[15:8],
         length[23:16], length[31:24], write ? 8'h00 : 8'h80, 8'h00, 8'd10};
  for (int i = 0; i < 16; i++) cbw.push_back(cdb[i]);

  // Command
  bot_out_lost_nyet(cbw, lose_cbw, $sformatf("CBW of %s", name), ok);
  if (!ok) return;

  // Data
  for (int s = 0; s < blocks; s++) begin
    if (write) begin
      u_ref.make_sector(lba + s, seed, chunk);
      bot_out_lost_nyet(chunk, s == lose_packet, $sformatf("data-out packet %0d of %s", s, name), ok);
      if (!ok) return;
      u_ref.store_sector(lba + s, chunk, 0);
    end else begin
      u_host.bulk_in(EP_STATUS, IN_NORMAL, 40000, result, chunk);
      if (result != R_ACK || chunk.size() != 512) begin
        error($sformatf("data-in packet %0d of %s: result %0d, %0d bytes", s, name, result, chunk.size()));
        ok = 1'b0;
        return;
      end
      in_data = {in_data, chunk};
    end
  end
  for (int s = 0; s < blocks && !write; s++) u_ref.check_sector(lba + s, in_data, 512 * s, name);

  // Status
  u_host.bulk_in(EP_STATUS, drop_csw_ack ? IN_DROP_ACK : IN_NORMAL, 40000, result, csw);
  if (result != R_ACK) begin
    error($sformatf("no CSW for %s (%0d)", name, result));
    ok = 1'b0;
    return;
  end
  u_ref.check_csw(csw, tag, 0, 8'd0, name);
endtask

// SET_INTERFACE aborts a stopped transfer and clears both sides' toggles, so that the next part starts clean
task automatic out_recover(input logic ok, input int alternate);
  if (ok) return;
  note("SET_INTERFACE after a stopped transfer");
  u_host.lose_out_ack = 0;
  uas_reset_state();
  select_alternate(alternate);
endtask

// UAS WRITE(10) whose last data-out packet on EP4 loses its NYET, then a read of the same sectors
task automatic uas_write_lost_nyet(input int tag, input longint unsigned lba, input int blocks, output logic ok);
  int   completed;
  logic running;
  completed = uas_completed;
  running = 1'b1;
  uas_issue(tag, 8'h2a, lba, blocks, 8'd0);
  fork
    begin
      uas_run(1.0e6);
      running = 1'b0;
    end
    begin
      wait (uas_active[tag] || !running);
      wait (uas_done[tag] == 512 * (blocks - 1) || !uas_active[tag] || !running);
      if (uas_active[tag] && running) begin
        u_host.lose_out_ack_ep = EP_DATA_OUT;
        u_host.lose_out_ack = 1;
      end
    end
  join
  ok = uas_completed == completed + 1 && uas_dout_queue.size() == 0;
  if (u_host.lose_out_ack != 0) begin
    error($sformatf("UAS WRITE(10) tag %0d: the lost NYET was never injected", tag));
    ok = 1'b0;
  end
  if (uas_dout_queue.size() != 0) begin
    error($sformatf("UAS WRITE(10) tag %0d: data-out stopped after %0d of %0d bytes", tag, uas_done[tag],
                    512 * blocks));
  end
  if (!ok) return;
  uas_issue(tag, 8'h28, lba, blocks, 8'd0);
  uas_run(1.0e6);
endtask

task automatic case_out_repeat();
  logic ok;

  note("out_repeat: BOT READ(10) whose CBW loses its NYET");
  connect(0);
  bot_retry_rw(8'h28, 3000, 1, 0, 1'b1, -1, 1'b0, ok);
  out_recover(ok, 0);

  note("out_repeat: BOT WRITE(10) whose last data-out packet loses its NYET");
  bot_retry_rw(8'h2a, 3010, 2, 71, 1'b0, 1, 1'b0, ok);
  if (ok) begin
    bot_rw(8'h28, 3010, 2, 0);
  end
  out_recover(ok, 0);

  note("out_repeat: UAS WRITE(10) of one block whose packet on EP4 loses its NYET");
  select_alternate(1);
  uas_write_lost_nyet(200, 3020, 1, ok);
  out_recover(ok, 1);

  note("out_repeat: UAS WRITE(10) of four blocks whose last packet on EP4 loses its NYET");
  uas_write_lost_nyet(201, 3030, 4, ok);
  out_recover(ok, 1);
  note("out_repeat: done");
endtask

task automatic case_csw_ack_lost();
  logic ok;

  note("csw_ack_lost: BOT READ(10) whose CSW ACK is lost, then a WRITE(10)");
  connect(0);
  bot_retry_rw(8'h28, 3100, 1, 0, 1'b0, -1, 1'b1, ok);
  if (ok) bot_retry_rw(8'h2a, 3110, 1, 72, 1'b0, -1, 1'b0, ok);
  out_recover(ok, 0);

  note("csw_ack_lost: BOT READ(10) whose CSW ACK is lost, then a READ(10)");
  bot_retry_rw(8'h28, 3101, 1, 0, 1'b0, -1, 1'b1, ok);
  if (ok) bot_retry_rw(8'h28, 3100, 1, 0, 1'b0, -1, 1'b0, ok);
  out_recover(ok, 0);
  note("csw_ack_lost: done");
endtask

// IN on EP1 until it is not NAKed, bounded like an OUT. The host model returns no payload for a repeat, so the
// repeat's payload is taken from the PHY model.
task automatic status_in(output int result, output logic [7:0] payload[$]);
  int tries;
  tries = 0;
  do begin
    u_host.in_transaction(EP_STATUS, IN_NORMAL, result, payload);
    tries++;
  end while (result == R_NAK && tries < OUT_RETRY_TRIES);
  if (result == R_REPEAT) payload = u_host.u_phy.tx_last[1:u_host.u_phy.tx_last.size() - 3];
endtask

// Bulk-Only command with data out that must end in an EP2 halt after taken bytes, sent right after a READ(10)
// whose CSW ACK was lost. Once the host clears the halt, EP1 must give the old CSW again with its old PID and then
// this command's CSW.
task automatic bot_halt_out_after_lost_csw(input logic [7:0] opcode, input longint unsigned lba, input int length,
                                           input int taken, input int seed, input logic [7:0] status,
                                           output logic ok);
  logic [7:0]  cdb[16];
  logic [7:0]  cbw[$];
  logic [7:0]  chunk[$];
  logic [7:0]  csw[$];
  logic [31:0] old_tag;
  logic [31:0] tag;
  logic        halted;
  int          result;
  longint      naks;
  string       name;

  old_tag = bot_tag - 1;
  tag = bot_tag;
  bot_tag++;
  name = $sformatf("BOT %02x tag %0d of %0d bytes out", opcode, tag, length);
  make_cdb(opcode, lba, 1, cdb);
  cbw = {8'h55, 8'h53, 8'h42, 8'h43, tag[7:0], tag[15:8], tag[23:16], tag[31:24], 8'(length), 8'(length >> 8),
         8'(length >> 16), 8'(length >> 24), 8'h00, 8'h00, opcode == 8'h00 ? 8'd6 : 8'd10};
  for (int i = 0; i < 16; i++) cbw.push_back(cdb[i]);

  // Command
  bot_out_lost_nyet(cbw, 1'b0, $sformatf("CBW of %s", name), ok);
  if (!ok) return;

  // Data up to the halt
  for (int offset = 0; offset < length; offset += 512) begin
    u_ref.make_sector(lba + offset / 512, seed, chunk);
    naks = u_host.out_naks + u_host.pings;
    u_host.bulk_out(EP_COMMAND, chunk, 0, OUT_RETRY_TRIES, result);
    naks = u_host.out_naks + u_host.pings - naks;
    if (offset < taken) begin
      if (result != R_ACK && result != R_NYET) begin
        error($sformatf("data-out packet %0d of %s not taken (%0d) after %0d PINGs and NAKed OUTs", offset / 512,
                        name, result, naks));
        ok = 1'b0;
        return;
      end
      u_ref.store_sector(lba + offset / 512, chunk, 0);
      continue;
    end
    if (result == R_STALL) break;
    if (result == R_NAK) begin
      error($sformatf("data-out packet %0d of %s: no STALL after %0d PINGs and NAKed OUTs", offset / 512, name,
                      naks));
    end else begin
      error($sformatf("data-out packet %0d of %s answered %0d, expected STALL", offset / 512, name, result));
    end
    ok = 1'b0;
    return;
  end

  // Halt of EP2
  endpoint_halted(8'h02, halted);
  if (!halted) error($sformatf("%s: GET_STATUS shows EP2 not halted after its STALL", name));
  clear_halt(8'h02);

  // Old CSW with the old PID. Its residue may already be this command's, so only its tag and status are checked.
  status_in(result, csw);
  if (result != R_REPEAT) begin
    error($sformatf("%s: first IN on EP1 after the halt answered %0d with %0d bytes, not the old CSW of tag %0d",
                    name, result, csw.size(), old_tag));
    ok = 1'b0;
    return;
  end
  if (csw.size() != 13 || le32(csw, 0) != 32'h53425355 || le32(csw, 4) != old_tag || csw[12] != 8'h00) begin
    error($sformatf("%s: the repeat on EP1 is not the old CSW of tag %0d (%0d bytes: %p)", name, old_tag, csw.size(),
                    csw));
    ok = 1'b0;
    return;
  end

  // This command's CSW
  status_in(result, csw);
  if (result != R_ACK) begin
    error($sformatf("no CSW for %s after the old one (%0d)", name, result));
    ok = 1'b0;
    return;
  end
  u_ref.check_csw(csw, tag, length - taken, status, name);
endtask

task automatic case_csw_lost_halt_out();
  logic ok;

  note("csw_lost_halt_out: BOT READ(10) whose CSW ACK is lost, then a WRITE(10) of one block with 1024 bytes out");
  connect(0);
  bot_retry_rw(8'h28, 3200, 1, 0, 1'b0, -1, 1'b1, ok);
  if (ok) bot_halt_out_after_lost_csw(8'h2a, 3210, 1024, 512, 74, 8'h00, ok);
  if (ok) bot_retry_rw(8'h28, 3210, 1, 0, 1'b0, -1, 1'b0, ok);
  out_recover(ok, 0);

  note("csw_lost_halt_out: BOT READ(10) whose CSW ACK is lost, then a READ(10) of one block with 512 bytes out");
  bot_retry_rw(8'h28, 3201, 1, 0, 1'b0, -1, 1'b1, ok);
  if (ok) bot_halt_out_after_lost_csw(8'h28, 3220, 512, 0, 75, 8'h02, ok);
  if (ok) bot_retry_rw(8'h28, 3220, 1, 0, 1'b0, -1, 1'b0, ok);
  out_recover(ok, 0);

  note("csw_lost_halt_out: BOT READ(10) whose CSW ACK is lost, then a TEST UNIT READY with 512 bytes out");
  bot_retry_rw(8'h28, 3202, 1, 0, 1'b0, -1, 1'b1, ok);
  if (ok) bot_halt_out_after_lost_csw(8'h00, 0, 512, 0, 76, 8'h01, ok);
  if (ok) bot_retry_rw(8'h28, 3202, 1, 0, 1'b0, -1, 1'b0, ok);
  out_recover(ok, 0);
  note("csw_lost_halt_out: done");
endtask
