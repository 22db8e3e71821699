// Unit testbench of the bank partition against a behavioural reference.

`timescale 1ns / 1ps

module pce_bank_tb;

  parameter int RULES_PER_LEAF = 4;

  localparam int RULE_MACROS = 2 * RULES_PER_LEAF;
  localparam int NODES = 32;
  localparam int BUCKETS = 24;
  localparam int HISTORY = 64;

  // DUT
  logic         core_clk = 1'b0;
  logic         core_reset;
  logic         broadcast_valid;
  logic [5:0]   broadcast_slot;
  logic [127:0] broadcast_data;
  logic [2:0]   visit_op;
  logic [5:0]   visit_slot;
  logic [17:0]  visit_arg;
  logic [1:0]   reply_op;
  logic [31:0]  reply_arg;
  logic [1:0]   scan_out;

  pce_bank #(
    .RULES_PER_LEAF (RULES_PER_LEAF)
  ) dut (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .broadcast_valid (broadcast_valid),
    .broadcast_slot  (broadcast_slot),
    .broadcast_data  (broadcast_data),
    .visit_op        (visit_op),
    .visit_slot      (visit_slot),
    .visit_arg       (visit_arg),
    .reply_op        (reply_op),
    .reply_arg       (reply_arg),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  always #0.5 core_clk = !core_clk;

  // REFERENCE STATE
  logic [127:0] node_table [0:1][0:255];
  logic [127:0] rule_table [0:RULE_MACROS-1][0:255];
  logic [127:0] slot_data [0:63];
  int           slot_cycle [0:63];
  bit           slot_is_key [0:63];
  logic [127:0] key_pool [0:3];
  logic [7:0]   bucket_list [0:BUCKETS-1];

  // Expected reply at each cycle, indexed by cycle modulo HISTORY.
  logic [1:0]   expect_op [0:HISTORY-1];
  logic [31:0]  expect_arg [0:HISTORY-1];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int count_node = 0;
  int count_leaf = 0;
  int count_hit = 0;
  int count_read = 0;
  int count_write = 0;
  int count_pass = 0;

  // KEY FIELDS
  function automatic int field_lsb(input int code);
    case (code)
      0: return 96;
      1: return 64;
      2: return 48;
      3: return 32;
      4: return 24;
      5: return 18;
      6: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic int field_width(input int code);
    case (code)
      0: return 32;
      1: return 32;
      2: return 16;
      3: return 16;
      4: return 8;
      5: return 6;
      6: return 12;
      default: return 6;
    endcase
  endfunction

  function automatic logic [31:0] field_value(input logic [127:0] key, input int code);
    logic [31:0] value;
    value = key >> field_lsb(code);
    if (field_width(code) < 32)
      value = value & ((32'd1 << field_width(code)) - 1);
    return value;
  endfunction

  function automatic logic [31:0] field_max(input int code);
    if (field_width(code) == 32)
      return 32'hffff_ffff;
    return (32'd1 << field_width(code)) - 1;
  endfunction

  function automatic logic [127:0] put_field(input logic [127:0] row, input int code, input logic [31:0] value);
    logic [127:0] mask;
    mask = {96'b0, field_max(code)} << field_lsb(code);
    return (row & ~mask) | (({96'b0, value} << field_lsb(code)) & mask);
  endfunction

  // STIMULUS DATA
  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_key();
    logic [127:0] key;
    key = key_pool[$urandom_range(0, 3)];
    for (int f = 0; f < 8; f++) begin
      if ($urandom_range(0, 7) == 0)
        key = put_field(key, f, $urandom);
    end
    return key;
  endfunction

  // Thresholds come from pool keys so that both decisions occur, with some
  // above the field range and some zero.
  function automatic logic [255:0] random_node();
    logic [255:0] word;
    int           code;
    logic [31:0]  threshold;
    word = {random_row(), random_row()};
    for (int k = 0; k < 7; k++) begin
      code = $urandom_range(0, 7);
      case ($urandom_range(0, 7))
        0: threshold = 32'd0;
        1: threshold = field_max(code) + 32'd1;
        2, 3: threshold = $urandom & field_max(code);
        default: threshold = field_value(key_pool[$urandom_range(0, 3)], code) + $urandom_range(0, 2) - 1;
      endcase
      word[35*k +: 32] = threshold;
      word[35*k+32 +: 3] = 3'(code);
    end
    word[253] = $urandom_range(0, 2) != 0;
    if (word[253])
      word[252:245] = bucket_list[8 * $urandom_range(0, 2)];
    return word;
  endfunction

  // A rule field is a wildcard, a narrow range around the rule's pool key,
  // a random range, or empty (low above high).
  task automatic random_rule(output logic [127:0] low, output logic [127:0] high);
    logic [127:0] pool_key;
    logic [31:0]  value;
    logic [31:0]  lower;
    logic [31:0]  upper;
    bit           match_all;
    low = '0;
    high = '0;
    pool_key = key_pool[$urandom_range(0, 3)];
    match_all = $urandom_range(0, 5) == 0;
    for (int f = 0; f < 8; f++) begin
      case (match_all ? 0 : $urandom_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: begin
          lower = 0;
          upper = field_max(f);
        end
        10, 11, 12, 13, 14, 15, 16, 17: begin
          value = field_value(pool_key, f);
          lower = (value < 2) ? 0 : value - $urandom_range(0, 2);
          upper = (value > field_max(f) - 2) ? field_max(f) : value + $urandom_range(0, 2);
        end
        18: begin
          lower = $urandom & field_max(f);
          upper = $urandom & field_max(f);
        end
        default: begin
          lower = 1;
          upper = 0;
        end
      endcase
      low = put_field(low, f, lower);
      high = put_field(high, f, upper);
    end
  endtask

  // REFERENCE
  task automatic reference_node(input logic [127:0] key, input logic [7:0] node, output logic [1:0] op, output logic [31:0] arg);
    logic [255:0] word;
    logic [6:0]   decision;
    logic [2:0]   path;
    logic [7:0]   child;
    logic [7:0]   bucket;
    logic [127:0] low;
    logic [127:0] high;
    bit           match;
    bit           hit;
    int           entry;
    int           code;
    word = {node_table[1][node], node_table[0][node]};
    for (int k = 0; k < 7; k++) begin
      code = word[35*k+32 +: 3];
      decision[k] = field_value(key, code) >= word[35*k +: 32];
    end
    path[2] = decision[0];
    path[1] = decision[1 + path[2]];
    path[0] = decision[3 + 2 * path[2] + path[1]];
    child = word[252:245] + path;
    op = 2'd1;
    arg = {24'b0, child};
    count_node++;
    if (word[253]) begin
      count_leaf++;
      bucket = child;
      hit = 0;
      entry = 0;
      for (int r = RULES_PER_LEAF - 1; r >= 0; r--) begin
        low = rule_table[2*r][bucket];
        high = rule_table[2*r+1][bucket];
        if ($isunknown({low, high}))
          $display("ERROR bench: bucket %0d entry %0d not loaded", bucket, r);
        match = 1;
        for (int f = 0; f < 8; f++) begin
          if (field_value(key, f) < field_value(low, f) || field_value(key, f) > field_value(high, f))
            match = 0;
        end
        if (match) begin
          hit = 1;
          entry = r;
        end
      end
      op = 2'd2;
      arg = '0;
      arg[14] = 1'b1;
      arg[13] = hit;
      if (hit) begin
        arg[9:2] = bucket;
        arg[1:0] = 2'(entry);
        count_hit++;
      end
    end
  endtask

  // DRIVER STATE
  int          reset_cycles = 0;
  bit          write_pending = 0;
  logic [3:0]  write_macro;
  logic [7:0]  write_row;
  logic [5:0]  write_slot;
  int          load_index = 0;
  int          load_total;
  int          read_index = 0;
  int          phase = 0;
  int          phase_cycles = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Load order: node rows, every rule row of every listed bucket, then
  // writes to macro numbers beyond the rule store at rows already loaded.
  task automatic load_target(input int index, output logic [3:0] macro, output logic [7:0] row);
    int rule_rows;
    rule_rows = RULE_MACROS * BUCKETS;
    if (index < 2 * NODES) begin
      macro = 4'(index % 2);
      row = 8'(index / 2);
    end else if (index < 2 * NODES + rule_rows) begin
      macro = 4'(2 + (index - 2 * NODES) % RULE_MACROS);
      row = bucket_list[(index - 2 * NODES) / RULE_MACROS];
    end else begin
      macro = 4'(RULE_MACROS + 2 + (index % (14 - RULE_MACROS)));
      row = bucket_list[index % BUCKETS];
    end
  endtask

  // Table row of the kind that the macro holds
  task automatic table_row(input logic [3:0] macro, output logic [127:0] data);
    logic [255:0] node;
    logic [127:0] low;
    logic [127:0] high;
    if (macro < 2) begin
      node = random_node();
      data = (macro == 0) ? node[127:0] : node[255:128];
    end else if (macro < RULE_MACROS + 2) begin
      random_rule(low, high);
      data = macro[0] ? high : low;
    end else begin
      data = random_row();
    end
  endtask

  task automatic apply_write(input logic [3:0] macro, input logic [7:0] row, input logic [127:0] data);
    if (macro < 2)
      node_table[macro][row] = data;
    else if (macro < RULE_MACROS + 2)
      rule_table[macro - 2][row] = data;
  endtask

  // A slot holding a key broadcast between 60 and 1 cycles ago, or -1.
  function automatic int recent_key_slot(input int now);
    int slot;
    for (int tries = 0; tries < 16; tries++) begin
      slot = $urandom_range(0, 63);
      if (slot_is_key[slot] && slot_cycle[slot] < now && slot_cycle[slot] >= now - 60)
        return slot;
    end
    return -1;
  endfunction

  task automatic expect_reply(input int issue_cycle, input logic [1:0] op, input logic [31:0] arg);
    expect_op[(issue_cycle + 6) % HISTORY] = op;
    expect_arg[(issue_cycle + 6) % HISTORY] = arg;
  endtask

  // Broadcast to slot cycle mod 64, as the top does.
  task automatic drive_broadcast(input int now, input bit valid, input logic [127:0] data, input bit is_key);
    int slot;
    slot = now % 64;
    broadcast_valid = valid;
    broadcast_slot = 6'(slot);
    broadcast_data = data;
    if (valid) begin
      slot_data[slot] = data;
      slot_cycle[slot] = now;
      slot_is_key[slot] = is_key;
    end
  endtask

  task automatic drive_visit(input int now, input logic [2:0] op, input logic [5:0] slot, input logic [17:0] arg);
    logic [1:0]  reply;
    logic [31:0] reply_word;
    logic [3:0]  macro;
    logic [127:0] row;
    visit_op = op;
    visit_slot = slot;
    visit_arg = arg;
    reply = 2'd0;
    reply_word = '0;
    macro = arg[11:8];
    case (op)
      3'd1: reference_node(slot_data[slot], arg[7:0], reply, reply_word);
      3'd2: begin
        reply = 2'd2;
        reply_word = {18'b0, arg[13:0]};
        count_pass++;
      end
      3'd3: begin
        reply = 2'd3;
        apply_write(macro, arg[7:0], slot_data[slot]);
        count_write++;
      end
      3'd4: begin
        reply = 2'd3;
        row = '0;
        if (macro < 2)
          row = node_table[macro][arg[7:0]];
        else if (macro < RULE_MACROS + 2)
          row = rule_table[macro - 2][arg[7:0]];
        reply_word = row[32*arg[13:12] +: 32];
        count_read++;
      end
      default: ;
    endcase
    expect_reply(now, reply, reply_word);
  endtask

  // CHECK AND DRIVE
  initial begin
    for (int i = 0; i < 4; i++)
      key_pool[i] = random_row();
    for (int i = 0; i < 8; i++) begin
      bucket_list[i] = 8'(16 + i);
      bucket_list[8 + i] = 8'(24 + i);
      bucket_list[16 + i] = 8'(252 + i);
    end
    for (int i = 0; i < 64; i++) begin
      slot_is_key[i] = 0;
      slot_cycle[i] = -1000;
    end
    for (int i = 0; i < HISTORY; i++) begin
      expect_op[i] = 2'd0;
      expect_arg[i] = '0;
    end
    load_total = 2 * NODES + RULE_MACROS * BUCKETS + 12;
    core_reset = 1'b1;
    broadcast_valid = 1'b0;
    broadcast_slot = '0;
    broadcast_data = '0;
    visit_op = 3'd0;
    visit_slot = '0;
    visit_arg = '0;
  end

  always @(negedge core_clk) begin : stimulus
    logic [3:0]   macro;
    logic [7:0]   row;
    logic [127:0] data;
    int           slot;
    int           choice;
    int           now;
    now = cycle;

    // Check the reply registered at this cycle's edge.
    if (now >= 8) begin
      checked++;
      if (reply_op !== expect_op[now % HISTORY] || reply_arg !== expect_arg[now % HISTORY]) begin
        errors++;
        if (errors <= 20)
          $display("ERROR cycle %0d: reply %0d %h, expected %0d %h", now, reply_op, reply_arg, expect_op[now % HISTORY], expect_arg[now % HISTORY]);
      end
      if (scan_out !== 2'b00) begin
        errors++;
        $display("ERROR cycle %0d: scan_out %b", now, scan_out);
      end
    end
    expect_op[now % HISTORY] = 2'd0;
    expect_arg[now % HISTORY] = '0;

    // Defaults for this cycle
    drive_broadcast(now, 1'b0, random_row(), 0);
    visit_op = 3'($urandom_range(5, 7) & {3{$urandom_range(0, 1) == 1}});
    visit_slot = 6'($urandom);
    visit_arg = 18'($urandom);

    if (now < 4) begin
      core_reset = 1'b1;
    end else if (reset_cycles > 0) begin
      // The bank registers core_reset, so it still drops the visit and the
      // broadcast of the first cycle with core_reset low.
      core_reset = reset_cycles > 1;
      reset_cycles--;
    end else begin
      core_reset = 1'b0;
      if (now >= 6)
        phase_cycles++;

      case (phase)
        // Table load, one row per cycle: broadcast now, write visit next cycle.
        0: if (now >= 6) begin
          if (write_pending) begin
            drive_visit(now, 3'd3, write_slot, {6'($urandom), write_macro, write_row});
            write_pending = 0;
          end
          if (load_index < load_total) begin
            load_target(load_index, macro, row);
            table_row(macro, data);
            drive_broadcast(now, 1'b1, data, 0);
            write_pending = 1;
            write_macro = macro;
            write_row = row;
            write_slot = 6'(now % 64);
            load_index++;
          end else if (!write_pending) begin
            phase = 1;
            phase_cycles = 0;
          end
        end

        // Read back every loaded row with a random word select.
        1: begin
          if (read_index < load_total) begin
            load_target(read_index, macro, row);
            drive_visit(now, 3'd4, 6'($urandom), {2'($urandom), 2'($urandom), macro, row});
            read_index++;
          end else begin
            phase = 2;
            phase_cycles = 0;
          end
          drive_broadcast(now, 1'b1, random_key(), 1);
        end

        // Mixed traffic with rewrites of loaded rows.
        2: begin
          drive_broadcast(now, 1'b1, random_key(), 1);
          if (write_pending) begin
            drive_visit(now, 3'd3, write_slot, {6'($urandom), write_macro, write_row});
            write_pending = 0;
          end else begin
            choice = $urandom_range(0, 99);
            if (phase_cycles > 1500 && phase_cycles < 1510)
              choice = 5;
            if (choice < 55) begin
              slot = recent_key_slot(now);
              if (slot >= 0)
                drive_visit(now, 3'd1, 6'(slot), {6'($urandom), 4'($urandom), 8'($urandom_range(0, NODES - 1))});
              else
                drive_visit(now, 3'd0, 6'($urandom), '0);
            end else if (choice < 65) begin
              drive_visit(now, 3'd2, 6'($urandom), 18'($urandom));
            end else if (choice < 75) begin
              drive_visit(now, 3'($urandom_range(5, 7) & {3{$urandom_range(0, 1) == 1}}), 6'($urandom), 18'($urandom));
            end else if (choice < 90) begin
              load_target($urandom_range(0, load_total - 1), macro, row);
              drive_visit(now, 3'd4, 6'($urandom), {2'($urandom), 2'($urandom), macro, row});
            end else if (phase_cycles < 1490 || phase_cycles > 1520) begin
              // Rewrite: the row goes out on the broadcast bus now.
              load_target($urandom_range(0, load_total - 1), macro, row);
              table_row(macro, data);
              drive_broadcast(now, 1'b1, data, 0);
              write_pending = 1;
              write_macro = macro;
              write_row = row;
              write_slot = 6'(now % 64);
            end
          end

          // Reset in mid-traffic with no write in flight. Replies from the
          // third edge on are idle.
          if (phase_cycles == 1510) begin
            core_reset = 1'b1;
            reset_cycles = 3;
            for (int i = now + 3; i <= now + 6; i++) begin
              expect_op[i % HISTORY] = 2'd0;
              expect_arg[i % HISTORY] = '0;
            end
            for (int i = 0; i < 64; i++)
              slot_is_key[i] = 0;
            drive_broadcast(now, 1'b0, random_row(), 0);
          end

          if (phase_cycles == 3000)
            phase = 3;
        end

        default: begin
          if (phase_cycles > 3010) begin
            $display("bank R=%0d: %0d cycles checked, %0d node (%0d leaf, %0d hit), %0d pass, %0d read, %0d write visits",
                     RULES_PER_LEAF, checked, count_node, count_leaf, count_hit, count_pass, count_read, count_write);
            if (errors == 0 && count_hit > 0 && count_leaf > count_hit)
              $display("BANK TEST PASS");
            else
              $display("BANK TEST FAIL (%0d errors)", errors);
            $finish;
          end
        end
      endcase
    end
  end

endmodule
