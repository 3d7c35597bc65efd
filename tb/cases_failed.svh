// Failed and aborted tasks that own a data pipe: cases that the testbench's runs call by name, included in kourou_udc_tb

task automatic cases_failed(input string name, output logic known);
  known = 1'b1;
  case (name)
    "failed_order": case_failed_order();
    "abort_dout_late": case_abort_dout_late();
    "abort_owner_order": case_abort_owner_order();
    "failed_entry_reuse": case_failed_entry_reuse();
    default: known = 1'b0;
  endcase
endtask

// Run the schedule until tag first has its READY IU, then queue the younger command of the same direction
task automatic failed_issue_behind(input int first, input int next, input logic [7:0] opcode, input longint unsigned lba,
                                   input int blocks);
  realtime start;
  uas_take_requests();
  start = $realtime;
  uas_engine_on = 1'b1;
  while (!uas_ready[first] && $realtime - start < 400000.0) #(100.0);
  uas_stop_engine();
  if (!uas_ready[first]) error($sformatf("no READY IU for tag %0d", first));
  uas_issue(next, opcode, lba, blocks, 8'd0);
  uas_take_requests();
endtask

// Run the schedule until nothing is outstanding. The host queues data transfers on a pipe in READY order, so a READY
// IU for tag next while failed tag first has its transfer open on the same pipe would hand next's data to first.
task automatic failed_run_ordered(input int first, input int next, input realtime limit_ns);
  realtime start;
  logic    next_ready;
  start = $realtime;
  next_ready = uas_ready[next];
  uas_engine_on = 1'b1;
  while (!uas_idle() && $realtime - start < limit_ns) begin
    #(20.0);
    if (uas_ready[next] && !next_ready && uas_active[first] && uas_done[first] < uas_blocks[first] * 512) begin
      error($sformatf("%s READY IU for tag %0d before the CHECK CONDITION of tag %0d, whose transfer is open after %0d of %0d bytes",
                      uas_write[next] ? "WRITE" : "READ", next, first, uas_done[first], uas_blocks[first] * 512));
    end
    next_ready = uas_ready[next];
  end
  uas_stop_engine();
  if (!uas_idle()) error($sformatf("UAS schedule still has %0d tags after the failed tag %0d", uas_outstanding, first));
  uas_drop_pipes(first);
  uas_drop_pipes(next);
endtask

// A read of two device tasks whose second one meets a read CRC error, then a write whose first device task gets the
// CRC status token 101. Each time a younger command of the same direction comes once the failing one has its READY
// IU, so it waits for the pipe.
task automatic case_failed_order();
  connect(1);
  wait_identification(0);

  note("failed read ahead of a waiting read");
  u_emmc.bad_read_lba = 3004;
  uas_fail_asc[40] = 8'h11;
  uas_issue(40, 8'h28, 3000, 8, 8'd0);
  failed_issue_behind(40, 41, 8'h28, 3010, 2);
  failed_run_ordered(40, 41, 2.0e6);
  if (u_emmc.bad_read_lba != -1) error("LBA 3004 was never read from the eMMC device");

  note("failed write ahead of a waiting write");
  u_emmc.bad_write_lba = 3100;
  uas_fail_asc[42] = 8'h0c;
  uas_issue(42, 8'h2a, 3100, 16, 8'd0);
  failed_issue_behind(42, 43, 8'h2a, 3120, 4);
  failed_run_ordered(42, 43, 2.0e6);
  if (u_emmc.bad_write_lba != -1) error("LBA 3100 was never written to the eMMC device");
  check_emmc_writes(3120, 4);
endtask

// ABORT TASK of the write that owns the data-out pipe after four of its packets, with a younger write waiting for the
// pipe. The host sends one more packet of the aborted write before it has read the Response IU, each round at
// another delay after the ABORT TASK. That packet must not count for the younger write.
task automatic case_abort_dout_late();
  realtime delays[3] = '{500.0, 2000.0, 6000.0};
  connect(1);
  wait_identification(0);
  foreach (delays[round]) begin
    int         first;
    int         next;
    longint     lba;
    realtime    start;
    logic [7:0] payload[$];
    int         result;
    first = 50 + 2 * round;
    next = first + 1;
    lba = 3200 + 32 * round;
    note($sformatf("late packet of an aborted data-out owner, %0.0f ns after ABORT TASK", delays[round]));
    uas_issue(first, 8'h2a, lba, 16, 8'd0);
    uas_issue(next, 8'h2a, lba + 16, 4, 8'd0);
    uas_take_requests();
    while (uas_command_queue.size() > 0) uas_send_command();

    // WRITE READY of the owner and four of its packets
    start = $realtime;
    while (!uas_ready[first] && $realtime - start < 200000.0) uas_poll_status();
    if (!uas_ready[first]) error($sformatf("no WRITE READY for tag %0d", first));
    while (uas_ready[first] && uas_done[first] < 2048 && $realtime - start < 200000.0) uas_data_out();
    if (uas_done[first] != 2048) error($sformatf("tag %0d took %0d bytes, expected 2048", first, uas_done[first]));

    // ABORT TASK, then the owner's fifth packet before the status pipe is polled
    uas_issue_tm(60 + round, 8'h01, first, 8'h00);
    uas_take_requests();
    while (uas_command_queue.size() > 0) uas_send_command();
    #(delays[round]);
    u_ref.make_sector(lba + 4, uas_seed[first], payload);
    u_host.bulk_out(EP_DATA_OUT, payload, 0, 4, result);
    note($sformatf("late packet of tag %0d answered %0d", first, result));

    // Response IU, then the waiting write whole
    uas_run(1.0e6);
    if (uas_active[first]) error($sformatf("tag %0d not aborted", first));
    uas_drop_pipes(next);
    check_emmc_writes(lba + 16, 4);
  end
endtask

// State of one abort_owner_order round as the host sees it on EP1
localparam logic [15:0] OWNER_TM_TAG = 16'h2d00;
localparam logic [15:0] OWNER_TUR_TAG = 16'h2c00;
localparam int          OWNER_TURS = 19;

logic [15:0] owner_tag_a;
logic [15:0] owner_tag_b;
logic [7:0]  owner_ready_id;
logic [7:0]  owner_cdb_b[16];
logic        owner_ready_a;
logic        owner_ready_b;
logic        owner_sense_b;
logic        owner_open_a;
logic        owner_aborted;
logic        owner_response;
int          owner_done_b;
int          owner_tur_seen[OWNER_TURS];
string       owner_order;

// Command and Task Management IUs, built here because the UAS driver keeps tags below 256
task automatic owner_command(input logic [15:0] tag, input logic [7:0] opcode, input longint unsigned lba,
                             input int blocks);
  logic [7:0] cdb[16];
  logic [7:0] iu[$];
  int         result;
  make_cdb(opcode, lba, blocks, cdb);
  iu = {8'h01, 8'h00, tag[15:8], tag[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
        8'h00, 8'h00};
  for (int i = 0; i < 16; i++) iu.push_back(cdb[i]);
  u_host.bulk_out(EP_COMMAND, iu, 0, OUT_RETRY_TRIES, result);
  if (result != R_ACK && result != R_NYET) error($sformatf("Command IU of tag %04x not taken (%0d)", tag, result));
endtask

task automatic owner_abort(input logic [15:0] tag, input logic [15:0] task_tag);
  logic [7:0] iu[$];
  int         result;
  iu = {8'h05, 8'h00, tag[15:8], tag[7:0], 8'h01, 8'h00, task_tag[15:8], task_tag[7:0], 8'h00, 8'h00, 8'h00, 8'h00,
        8'h00, 8'h00, 8'h00, 8'h00};
  u_host.bulk_out(EP_COMMAND, iu, 0, OUT_RETRY_TRIES, result);
  if (result != R_ACK && result != R_NYET) error($sformatf("ABORT TASK of tag %04x not taken (%0d)", tag, result));
endtask

// A data packet against what the eMMC device holds at an LBA
function automatic logic owner_device_sector(input longint unsigned lba, input logic [7:0] payload[$]);
  if (payload.size() != 512) return 1'b0;
  for (int i = 0; i < 512; i++) if (payload[i] !== u_emmc.sector_byte(32'(lba), i)) return 1'b0;
  return 1'b1;
endfunction

// One IN on EP1, and what the host makes of its IU
task automatic owner_poll_status();
  logic [7:0]  iu[$];
  logic [15:0] tag;
  logic [7:0]  cdb[16];
  int          result;
  int          index;
  string       ready_name;
  u_host.in_transaction(EP_STATUS, IN_NORMAL, result, iu);
  if (result == R_STALL) error("status pipe stalled");
  if (result != R_ACK) return;
  if (iu.size() < 4) begin
    error($sformatf("status IU of %0d bytes", iu.size()));
    return;
  end
  tag = {iu[2], iu[3]};
  index = int'(tag) - int'(OWNER_TUR_TAG);
  ready_name = owner_ready_id == 8'h07 ? "WRITE READY" : "READ READY";
  owner_order = {owner_order, $sformatf(" %02x/%04x", iu[0], tag)};

  if (iu[0] == owner_ready_id && iu.size() == 4) begin
    if (owner_aborted && !owner_response) begin
      error($sformatf("%s for tag %04x reached the host before the Response IU of %04x, while the transfer of aborted tag %04x is open",
                      ready_name, tag, OWNER_TM_TAG, owner_tag_a));
    end
    if (tag == owner_tag_a && !owner_ready_a && !owner_aborted) begin
      owner_ready_a = 1'b1;
      owner_open_a = 1'b1;
    end else if (tag == owner_tag_b && !owner_ready_b) begin
      owner_ready_b = 1'b1;
    end else begin
      error($sformatf("unexpected %s for tag %04x", ready_name, tag));
    end
  end else if (iu[0] == 8'h03 && index >= 0 && index < OWNER_TURS && owner_tur_seen[index] == 0) begin
    make_cdb(8'h00, 0, 0, cdb);
    u_ref.check_sense_iu(iu, tag, u_ref.decode(cdb, 8'd0, 1'b0));
    owner_tur_seen[index]++;
  end else if (iu[0] == 8'h03 && tag == owner_tag_b && owner_ready_b && !owner_sense_b) begin
    if (owner_done_b != 4) error($sformatf("Sense IU of tag %04x after %0d of its 4 packets", tag, owner_done_b));
    u_ref.check_sense_iu(iu, tag, u_ref.decode(owner_cdb_b, 8'd0, 1'b0));
    owner_sense_b = 1'b1;
  end else if (iu[0] == 8'h04 && tag == OWNER_TM_TAG && owner_aborted && !owner_response) begin
    if (iu.size() != 8 || iu[7] != 8'h00) error($sformatf("ABORT TASK answered %02x in %0d bytes", iu[7], iu.size()));
    owner_response = 1'b1;
    owner_open_a = 1'b0;
  end else if (tag == owner_tag_a) begin
    error($sformatf("IU %02x for tag %04x, which the host aborted", iu[0], tag));
  end else begin
    error($sformatf("unexpected IU %02x of %0d bytes for tag %04x", iu[0], iu.size(), tag));
  end
endtask

// One round of abort_owner_order: A of 16 blocks owns the pipe and B of 4 blocks waits for it. The host moves
// packets of A, holds the next one, and aborts A behind 19 immediate answers.
task automatic abort_owner_round(input logic write, input int packets, input int round);
  localparam longint LBA_A = 0;
  localparam longint LBA_B = 500;
  logic [7:0] opcode;
  logic [7:0] payload[$];
  int         seed_a;
  int         seed_b;
  int         done_a;
  int         result;
  int         missing;
  realtime    start;
  realtime    aborted_at;
  string      part;

  opcode = write ? 8'h2a : 8'h28;
  owner_tag_a = write ? 16'h2a00 : 16'h2e00;
  owner_tag_b = write ? 16'h2b00 : 16'h2f00;
  owner_ready_id = write ? 8'h07 : 8'h06;
  make_cdb(opcode, LBA_B, 4, owner_cdb_b);
  owner_ready_a = 1'b0;
  owner_ready_b = 1'b0;
  owner_sense_b = 1'b0;
  owner_open_a = 1'b0;
  owner_aborted = 1'b0;
  owner_response = 1'b0;
  owner_done_b = 0;
  foreach (owner_tur_seen[i]) owner_tur_seen[i] = 0;
  owner_order = "";
  seed_a = 16'h2a00 + round;
  seed_b = 16'h2b00 + round;
  done_a = 0;
  part = $sformatf("abort owner order: %s of %04x held after packet %0d", write ? "write" : "read", owner_tag_a,
                   packets);
  note(part);

  // A, then B 2 us later. The eMMC host may execute B's device task ahead of A's, and B would then take the
  // data-in pipe first, so a read B goes in only once A has its READ READY.
  owner_command(owner_tag_a, opcode, LBA_A, 16);
  if (write) begin
    #(2000.0);
    owner_command(owner_tag_b, opcode, LBA_B, 4);
  end

  // READY IU of A, then some of its packets
  start = $realtime;
  while (!owner_ready_a && $realtime - start < 400000.0) owner_poll_status();
  if (!owner_ready_a) error($sformatf("%s: no READY IU for tag %04x", part, owner_tag_a));
  if (!write) begin
    #(2000.0);
    owner_command(owner_tag_b, opcode, LBA_B, 4);
  end
  while (owner_ready_a && done_a < packets && $realtime - start < 400000.0) begin
    if (write) begin
      u_ref.make_sector(LBA_A + done_a, seed_a, payload);
      u_host.bulk_out(EP_DATA_OUT, payload, 0, 1, result);
    end else begin
      u_host.in_transaction(EP_DATA_IN, IN_NORMAL, result, payload);
      if (result == R_ACK && !owner_device_sector(LBA_A + done_a, payload)) begin
        error($sformatf("%s: packet %0d of tag %04x is not LBA %0d", part, done_a, owner_tag_a, LBA_A + done_a));
      end
    end
    if (result == R_ACK || result == R_NYET) done_a++;
  end
  if (done_a != packets) error($sformatf("%s: tag %04x moved %0d packets before the hold", part, owner_tag_a, done_a));

  // Nothing asked on EP1 while the check conditions and the abort go in
  for (int i = 0; i < OWNER_TURS; i++) owner_command(OWNER_TUR_TAG + 16'(i), 8'h00, 0, 0);
  #(60000.0);
  owner_abort(OWNER_TM_TAG, owner_tag_a);
  owner_aborted = 1'b1;
  aborted_at = $realtime;
  #(30000.0);
  note($sformatf("%s: host asks on EP1 again", part));

  // EP1 and the data pipe in turn. A's transfer ends at the Response IU, and B's starts after it once its READY
  // IU has come.
  start = $realtime;
  missing = OWNER_TURS;
  while (!(owner_response && owner_sense_b && missing == 0) && $realtime - start < 1.0e6) begin
    owner_poll_status();
    missing = 0;
    foreach (owner_tur_seen[i]) if (owner_tur_seen[i] == 0) missing++;
    if (owner_open_a && done_a < 16) begin
      if (write) begin
        u_ref.make_sector(LBA_A + done_a, seed_a, payload);
        u_host.bulk_out(EP_DATA_OUT, payload, 0, 1, result);
        if (result == R_ACK || result == R_NYET) begin
          error($sformatf("%s: EP4 took packet %0d of aborted tag %04x %0.1f us after the abort", part, done_a,
                          owner_tag_a, ($realtime - aborted_at) / 1000.0));
          done_a++;
        end
      end else begin
        u_host.in_transaction(EP_DATA_IN, IN_NORMAL, result, payload);
        if (result == R_ACK) begin
          longint foreign;
          foreign = -1;
          for (int s = 0; s < 4; s++) if (owner_device_sector(LBA_B + s, payload)) foreign = LBA_B + s;
          if (foreign >= 0) begin
            error($sformatf("%s: LBA %0d of tag %04x arrived in the transfer of aborted tag %04x", part, foreign,
                            owner_tag_b, owner_tag_a));
          end else if (!owner_device_sector(LBA_A + done_a, payload)) begin
            error($sformatf("%s: packet %0d of aborted tag %04x is not LBA %0d", part, done_a, owner_tag_a,
                            LBA_A + done_a));
          end
          done_a++;
        end
      end
    end else if (!owner_open_a && owner_ready_b && !owner_sense_b && owner_done_b < 4) begin
      if (write) begin
        u_ref.make_sector(LBA_B + owner_done_b, seed_b, payload);
        u_host.bulk_out(EP_DATA_OUT, payload, 0, 1, result);
        if (result == R_ACK || result == R_NYET) begin
          u_ref.store_sector(LBA_B + owner_done_b, payload, 0);
          owner_done_b++;
        end
      end else begin
        u_host.in_transaction(EP_DATA_IN, IN_NORMAL, result, payload);
        if (result == R_ACK) begin
          if (!owner_device_sector(LBA_B + owner_done_b, payload)) begin
            error($sformatf("%s: packet %0d of tag %04x is not LBA %0d", part, owner_done_b, owner_tag_b,
                            LBA_B + owner_done_b));
          end
          owner_done_b++;
        end
      end
    end
  end
  note($sformatf("%s: EP1 in order:%s", part, owner_order));
  if (!owner_response) error($sformatf("%s: no Response IU for the ABORT TASK of %04x", part, owner_tag_a));
  if (!owner_sense_b) error($sformatf("%s: no Sense IU for tag %04x", part, owner_tag_b));
  if (missing != 0) error($sformatf("%s: %0d TEST UNIT READY commands got no Sense IU", part, missing));
endtask

// ABORT TASK of the write that owns the data-out pipe after one to three of its packets, with a younger write
// waiting for the pipe and 19 check conditions queued ahead of the Response IU. The host keeps the aborted write's
// transfer open until that Response IU, so a WRITE READY before it would hand the aborted write's next packet to
// the younger one. The read part does the same on the data-in pipe.
task automatic case_abort_owner_order();
  int errors_before;
  connect(1);
  wait_identification(0);
  for (int round = 0; round < 6; round++) begin
    errors_before = total_errors();
    abort_owner_round(round < 3, round % 3 + 1, round);

    // B's sectors read back after each write
    if (round < 3) begin
      uas_issue(80, 8'h28, 500, 4, 8'd0);
      uas_run(1.0e6);
      check_emmc_writes(500, 4);
    end

    // A failed round can leave tags live, so the transport is flushed before the next one
    if (total_errors() != errors_before) begin
      note("abort owner order: SET_INTERFACE after a failed round");
      if (!uas_idle()) uas_reset_state();
      connect(1);
    end
  end
endtask

// Tag first fails in its device task that holds LBA lba + good, after its READY IU has been ACKed. The schedule runs
// until first has its CHECK CONDITION and nothing is live.
task automatic reuse_failing(input string part, input logic write, input int first, input longint unsigned lba,
                             input int blocks, input int good);
  realtime start;
  logic    hit;
  if (write) begin
    u_emmc.bad_write_lba = lba + good;
    uas_fail_asc[first] = 8'h0c;
  end else begin
    u_emmc.bad_read_lba = lba + good;
    uas_fail_asc[first] = 8'h11;
  end
  uas_issue(first, write ? 8'h2a : 8'h28, lba, blocks, 8'd0);
  uas_take_requests();
  start = $realtime;
  uas_engine_on = 1'b1;
  while (!uas_idle() && $realtime - start < 400000.0) #(100.0);
  uas_stop_engine();

  hit = write ? u_emmc.bad_write_lba == -1 : u_emmc.bad_read_lba == -1;
  u_emmc.bad_read_lba = -1;
  u_emmc.bad_write_lba = -1;
  if (!hit) error($sformatf("%s: LBA %0d of tag %0d never met its fault on the eMMC bus", part, lba + good, first));
  if (uas_active[first]) begin
    error($sformatf("%s: no Sense IU for failed tag %0d after %0d of %0d bytes", part, first, uas_done[first],
                    blocks * 512));
  end else if (!uas_ready[first]) begin
    error($sformatf("%s: tag %0d failed before its %s, so its entry was freed without one", part, first,
                    write ? "WRITE READY" : "READ READY"));
  end else begin
    note($sformatf("%s: tag %0d failed after %0d bytes", part, first, uas_done[first]));
  end
endtask

// Tag next takes the lowest free entry, the one that the failed tag left. Its READY IU must come before any of its
// data, then all its sectors and its Sense IU with GOOD. With probe set the host also asks on EP3 before the READ
// READY.
task automatic reuse_next(input string part, input logic write, input int next, input longint unsigned lba,
                          input int blocks, input logic probe);
  realtime start;
  int      model_errors;
  int      data_errors;
  logic    data_end;
  int      errors_before;
  uas_issue(next, write ? 8'h2a : 8'h28, lba, blocks, 8'd0);
  uas_take_requests();
  start = $realtime;
  while (uas_command_queue.size() > 0 && $realtime - start < 20000.0) uas_send_command();
  if (uas_command_queue.size() > 0) error($sformatf("%s: Command IU of tag %0d not taken", part, next));

  // Data errors are counted apart from the Sense IU's
  model_errors = u_ref.errors;
  data_errors = 0;
  data_end = 1'b0;
  uas_data_in_probe = probe;
  uas_engine_on = 1'b1;
  while (uas_active[next] && $realtime - start < 250000.0) begin
    #(100.0);
    if (!data_end && uas_done[next] >= blocks * 512) begin
      data_end = 1'b1;
      data_errors = u_ref.errors - model_errors;
    end
  end
  uas_stop_engine();
  uas_data_in_probe = 1'b0;
  if (!data_end) data_errors = u_ref.errors - model_errors;

  if (uas_early[next]) begin
    error($sformatf("%s: a sector of tag %0d came on EP3 before its READ READY", part, next));
  end else if (!uas_ready[next]) begin
    error($sformatf("%s: no %s for tag %0d in %0.0f us", part, write ? "WRITE READY" : "READ READY", next,
                    ($realtime - start) / 1000.0));
  end else if (uas_active[next]) begin
    error($sformatf("%s: no Sense IU for tag %0d after %0d of %0d bytes", part, next, uas_done[next], blocks * 512));
  end
  if (data_errors != 0) error($sformatf("%s: wrong data for tag %0d", part, next));
  if (u_ref.errors - model_errors > data_errors) error($sformatf("%s: wrong Sense IU for tag %0d", part, next));
  if (write) begin
    errors_before = errors;
    check_emmc_writes(lba, blocks);
    if (errors != errors_before) error($sformatf("%s: sectors of tag %0d are wrong in the eMMC device", part, next));
  end
endtask

// One round of failed_entry_reuse on tags 102 + 4 * round and the next one, from LBA 3400 + 32 * round. A command
// comes delay_ns after the failed one's CHECK CONDITION, with nothing live.
task automatic reuse_round(input int round, input logic write, input int blocks, input int good,
                           input realtime delay_ns, input int next_blocks, input logic owner_first, input logic probe);
  int              first;
  int              next;
  longint unsigned lba;
  realtime         start;
  string           part;
  int              errors_before;
  first = 102 + 4 * round;
  next = first + 1;
  lba = 3400 + 32 * round;
  part = $sformatf("entry reuse round %0d", round + 1);
  note($sformatf("%s: %s of %0d blocks failing at block %0d%s, the next of %0d block%s %0.0f us later", part,
                 write ? "write" : "read", blocks, good, owner_first ? " after another owner" : "", next_blocks,
                 next_blocks == 1 ? "" : "s", delay_ns / 1000.0));
  errors_before = total_errors();

  // Nothing outstanding, so the entries are known
  uas_run(400000.0);

  // A 1-block read takes entry 0 and a 4-block read entry 1. The failing read is sent once the first has its Sense
  // IU and the second its READ READY, so it gets entry 0 and is not the first owner of the data-in pipe.
  if (owner_first) begin
    uas_issue(first - 2, 8'h28, lba + 24, 1, 8'd0);
    uas_issue(first - 1, 8'h28, lba + 26, 4, 8'd0);
    uas_take_requests();
    start = $realtime;
    uas_engine_on = 1'b1;
    while ((uas_active[first - 2] || !uas_ready[first - 1]) && $realtime - start < 200000.0) #(100.0);
    uas_stop_engine();
    if (!uas_ready[first - 1]) error($sformatf("%s: no READ READY for tag %0d", part, first - 1));
  end

  reuse_failing(part, write, first, lba, blocks, good);
  #(delay_ns);
  reuse_next(part, write, next, lba + 16, next_blocks, probe);

  // A failed round can leave a tag live or a packet on the transmit path, so the transport is flushed
  if (total_errors() != errors_before) begin
    note($sformatf("%s: SET_INTERFACE after a failed round", part));
    uas_reset_state();
    connect(1);
  end
endtask

// A command that fails in a later device task after its READY IU, and then, with nothing live, one of the same
// direction that takes its task entry 0 to 20 us after the CHECK CONDITION. The new command must get its own READY
// IU ahead of its data. Round 4 has another read own the data-in pipe before the failing one, and round 5 is a write.
task automatic case_failed_entry_reuse();
  connect(1);
  wait_identification(0);

  // The run's planted read CRC fault belongs to its first read, so a case run alone drops it
  if (u_emmc.blocks_sent < u_emmc.bad_read_crc) u_emmc.bad_read_crc = 0;

  reuse_round(0, 1'b0, 11, 4, 0.0, 5, 1'b0, 1'b0);
  reuse_round(1, 1'b0, 12, 8, 20000.0, 1, 1'b0, 1'b1);
  reuse_round(2, 1'b0, 5, 4, 5000.0, 8, 1'b0, 1'b0);
  reuse_round(3, 1'b0, 8, 4, 2000.0, 4, 1'b1, 1'b1);
  reuse_round(4, 1'b1, 8, 4, 3000.0, 3, 1'b0, 1'b0);
endtask
