`timescale 1ns/1ps

package acl_tb_env_pkg;
  import acl_tb_pkg::*;
  import acl_tb_scoreboard_pkg::*;

  class acl_tb_env;
    virtual acl_tb_if vif;
    acl_scoreboard sb;

    // PLUSARGS AND CLOCKS
    string test_name = "workload";
    int unsigned seed = 1;
    real core_period = 1.0;
    real reg_nominal = 10.07;    // 0.7% off 10 ns, so reg_clk never locks to core_clk
    real reg_setup = 2.53;       // table loading only; the runs proper use reg_nominal
    real reg_period = 10.07;
    real watchdog_ns = 200000.0;

    // CORE-SIDE DRIVER AND MONITOR
    int src_mode = SRC_NONE;
    item_t src_q [$];
    int idle_percent = 0;
    bit garbage_when_blocked = 0;
    header_t repeat_hdr = '0;
    int vrd_mode = VRD_HIGH;
    int vrd_high_percent = 100;
    longint stall_until = 0;
    logic [7:0] next_tag = '0;

    bit checks_on = 0;
    bit in_core_reset = 1;
    bit reset_flushed = 1;
    longint reset_assert_edge = 0;
    longint release_edge = 0;
    logic [RESET_LAST_EDGE:1] window_accepts = '0;  // edges after the last fall of core_rst_n that took a header
    int ready_edge_seen = 0;
    bit initializing = 1;
    longint last_accept_edge = 0;
    longint last_full_edge = -100;
    int forced_skips = 0;
    header_t after_skip_hdr = '0;  // sent once, in the issue cycle after the next forced skip
    bit after_skip_armed = 0;
    longint after_skip_edge = 0;
    longint after_skip_accept = 0;
    logic [7:0] after_skip_tag = '0;

    item_t cur_item = '0;
    bit have_item = 0;
    bit accepted_now = 0;
    bit vrd_held = 0;
    logic [43:0] held_verdict = '0;

    // Workload file replay
    logic [279:0] header_mem [0:16383];
    int header_count = 0;
    int header_index = 0;
    int header_passes = 0;

    function header_t header_from_file(input int i);
      header_t h;
      h.tag = header_mem[i][279:272];
      h.len = header_mem[i][269:256];
      h.meta = header_mem[i][255:0];
      return h;
    endfunction

    function bit next_item(output item_t it);
      it = '0;
      case (src_mode)
        SRC_QUEUE: begin
          if (src_q.size() == 0)
            return 0;
          it = src_q.pop_front();
          return 1;
        end
        SRC_RANDOM: begin
          if ($urandom_range(99) < idle_percent) begin
            it.idle = 1'b1;
            return 1;
          end
          it.hdr = make_header();
          return 1;
        end
        SRC_WORKLOAD: begin
          it.hdr = header_from_file(header_index);
          header_index++;
          if (header_index >= header_count) begin
            header_index = 0;
            header_passes++;
          end
          return 1;
        end
        SRC_REPEAT: begin
          it.hdr = repeat_hdr;
          it.hdr.tag = next_tag;
          next_tag++;
          return 1;
        end
        default:
          return 0;
      endcase
    endfunction

    function bit choose_vrd_ready(input longint e);
      if (e < stall_until)
        return 0;
      case (vrd_mode)
        VRD_LOW:
          return 0;
        VRD_RANDOM:
          return $urandom_range(99) < vrd_high_percent;
        default:
          return 1;
      endcase
    endfunction

    function void core_step();
      longint e;
      bit ready;
      bit rdy;
      bit drive_valid;
      bit issue;
      longint after_fall;
      e = vif.edge_count + 1;
      after_fall = 0;
      accepted_now = 0;

      // Reset tracking
      // reset_assert_edge and release_edge are the first rising edges after the change. A header accepted
      // up to RESET_LAST_EDGE is lost with the pipeline, and the flush at the next edge drops it. A change
      // in this time step may not be recorded by the interface yet, and its first edge is then e.
      if (checks_on && vif.rst_at_edge) begin
        fail("bench: core_rst_n changed in the time step of a core_clk rising edge");
        vif.rst_at_edge = 1'b0;
      end
      if (!vif.core_rst_n) begin
        if (!in_core_reset) begin
          in_core_reset = 1;
          reset_flushed = 0;
          reset_assert_edge = (vif.rst_fall_edge > release_edge) ? vif.rst_fall_edge : e;
          window_accepts = '0;
          // A fall after the falling edge that drove edge 1 is seen one edge late, when edge 1 may have taken a header
          if (last_accept_edge == reset_assert_edge)
            window_accepts[1] = 1'b1;
        end
        after_fall = e - reset_assert_edge + 1;
        if (!reset_flushed && after_fall > RESET_LAST_EDGE) begin
          sb.core_reset_flush();
          reset_flushed = 1;
          initializing = 1;
        end
        if (checks_on && after_fall > RESET_LAST_EDGE) begin
          if (vif.hdr_ready)
            fail($sformatf("hdr_ready high at edge %0d after core_rst_n fell", after_fall));
          if (vif.vrd_valid)
            fail($sformatf("vrd_valid high at edge %0d after core_rst_n fell", after_fall));
        end
      end else if (in_core_reset) begin
        in_core_reset = 0;
        release_edge = (vif.rst_rise_edge > reset_assert_edge) ? vif.rst_rise_edge : e;
        initializing = 1;
        if (!reset_flushed) begin
          sb.core_reset_flush();
          reset_flushed = 1;
        end
      end

      // Verdict side; a verdict offered and not taken stays in place
      if (checks_on && vrd_held && !in_core_reset &&
          (!vif.vrd_valid || {vif.vrd_action, vif.vrd_label, vif.vrd_tag} != held_verdict))
        fail($sformatf("verdict %06h %03h %02h withdrawn or changed before it was taken", held_verdict[43:20],
                       held_verdict[19:8], held_verdict[7:0]));
      rdy = choose_vrd_ready(e);
      vif.vrd_ready = rdy;
      if (!rdy)
        sb.last_vrd_low = e;
      vrd_held = vif.vrd_valid && !rdy && !in_core_reset;
      held_verdict = {vif.vrd_action, vif.vrd_label, vif.vrd_tag};
      if (checks_on && !in_core_reset && initializing && vif.vrd_valid && e > release_edge + 2)
        fail("vrd_valid high during initialization");
      if (checks_on && vif.vrd_valid && rdy && !(in_core_reset && reset_flushed) && !(initializing && !in_core_reset))
        sb.verdict_taken(e, vif.vrd_action, vif.vrd_label, vif.vrd_tag);

      // Header side
      ready = vif.hdr_ready;
      if (checks_on && initializing && !in_core_reset && ready) begin
        ready_edge_seen = e - release_edge + 1;
        if (ready_edge_seen != READY_EDGE)
          fail($sformatf("hdr_ready first high at edge %0d after core_rst_n rose, expected %0d", ready_edge_seen, READY_EDGE));
        initializing = 0;
      end
      if (checks_on && !initializing && !in_core_reset && ready) begin
        if (sb.phase < 0)
          sb.phase = int'(e % 2);
        else if (int'(e % 2) != sb.phase)
          fail("hdr_ready high on a free cycle");
      end
      if (checks_on && initializing && !in_core_reset && e > release_edge + INIT_CYCLES + 64 && !ready &&
          (e - release_edge) % 512 == 0)
        fail("initialization has not finished");

      if (!have_item)
        have_item = next_item(cur_item);
      drive_valid = 0;
      if (have_item && cur_item.idle) begin
        vif.hdr_valid = 1'b0;
        if (sb.phase < 0 || int'(e % 2) == sb.phase)
          have_item = 0;
      end else if (have_item) begin
        if (!ready && garbage_when_blocked && $urandom_range(3) == 0) begin
          vif.hdr_valid = 1'($urandom_range(1));
          vif.hdr_meta = random_meta();
          vif.hdr_len = 14'($urandom());
          vif.hdr_tag = 8'($urandom());
        end else begin
          vif.hdr_valid = 1'b1;
          vif.hdr_meta = cur_item.hdr.meta;
          vif.hdr_len = cur_item.hdr.len;
          vif.hdr_tag = cur_item.hdr.tag;
          drive_valid = 1;
        end
      end else begin
        vif.hdr_valid = 1'b0;
      end

      if (vif.hdr_valid && ready && checks_on && in_core_reset && after_fall > RESET_LAST_EDGE) begin
        fail($sformatf("header accepted at edge %0d after core_rst_n fell, after the last edge %0d that may take one",
                       after_fall, RESET_LAST_EDGE));
        have_item = 0;
      end else if (vif.hdr_valid && ready && checks_on) begin
        if (!drive_valid)
          fail("bench: garbage accepted");
        if (in_core_reset)
          window_accepts[after_fall] = 1'b1;
        sb.accept_header(e, cur_item.hdr);
        accepted_now = 1;
        have_item = 0;
        last_accept_edge = e;
        if (after_skip_edge > 0 && after_skip_accept == 0 && cur_item.hdr.tag == after_skip_tag)
          after_skip_accept = e;
      end else if (vif.hdr_valid && ready && !checks_on) begin
        have_item = 0;
      end

      // Issue cycles that took no header
      if (sb.outstanding >= QUEUE_DEPTH - 1)
        last_full_edge = e;
      issue = checks_on && !in_core_reset && !initializing && sb.phase >= 0 && int'(e % 2) == sb.phase;
      if (issue && !accepted_now) begin
        if (drive_valid && !ready && e - last_full_edge > 4) begin
          if (sb.skip_credit > 0 && e <= sb.skip_until) begin
            sb.skip_credit--;
            forced_skips++;
            if (after_skip_armed) begin
              after_skip_armed = 0;
              after_skip_edge = e;
              cur_item.hdr = after_skip_hdr;
              cur_item.hdr.tag = next_tag;
              after_skip_tag = next_tag;
              next_tag++;
            end
            // DR-9: the request needs up to 2.5 reg_clk cycles to reach the core; the skip then follows
            // 16 issue cycles of waiting, and 18 cycles cover the hand-over inside the core.
            if (real'(e - sb.cmd_t0) > 2.5 * reg_period / core_period + 32.0 + 18.0)
              fail($sformatf("issue cycle skipped %0d cycles after the counter command was requested", e - sb.cmd_t0));
          end else begin
            fail($sformatf("hdr_ready low on issue cycle %0d with credit and no counter command waiting", e));
          end
        end
      end
      if (sb.cmd_active && !accepted_now)
        sb.idle_edges.push_back(e);
      sb.commit_hits(e, e);
    endfunction

    // REGISTER-PORT MONITOR
    logic prev_ack = 1'b0;
    logic [31:0] prev_rdata = '0;
    bit reg_checks_on = 0;
    int reg_reset_cycles = 0;
    int reg_release_cycles = 100;

    function void reg_step();
      if (!vif.reg_rst_n) begin
        reg_reset_cycles++;
        reg_release_cycles = 0;
        if (reg_checks_on && reg_reset_cycles > 3) begin
          if (vif.reg_ack)
            fail("reg_ack high while reg_rst_n is asserted");
          if (vif.reg_rdata != '0)
            fail("reg_rdata not zero while reg_rst_n is asserted");
          if (vif.reg_irq)
            fail("reg_irq high while reg_rst_n is asserted");
        end
      end else begin
        reg_reset_cycles = 0;
        if (reg_release_cycles < 100)
          reg_release_cycles++;
        if (reg_checks_on && reg_release_cycles > 1) begin
          if (vif.reg_ack && !prev_ack && !vif.req_at_edge)
            fail("reg_ack rose with reg_req low");
          if (!vif.reg_ack && prev_ack && vif.req_at_edge)
            fail("reg_ack fell with reg_req still high");
          // DR-4: read data never changes under the acknowledge
          if (vif.reg_ack && prev_ack && vif.reg_rdata != prev_rdata)
            fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", prev_rdata, vif.reg_rdata));
        end
      end
      prev_ack = vif.reg_ack;
      prev_rdata = vif.reg_rdata;
      if (irq_watch && vif.reg_rst_n && !vif.reg_irq)
        irq_drop_seen = 1'b1;
    endfunction

    // REGISTER-PORT HOST

    // With immediate set, the request rises in the same time step; the caller must be at a reg_clk falling edge.
    task reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                    output bit done, input bit immediate = 0);
      int waited;
      done = 0;
      rdata = '0;
      if (!immediate)
        @(negedge vif.reg_clk);
      if (!vif.reg_rst_n)
        return;
      if (vif.reg_ack)
        fail("bench: access started with reg_ack high");
      vif.reg_req = 1'b1;
      vif.reg_we = we;
      vif.reg_addr = addr;
      // A read carries arbitrary write data, which it must not store anywhere
      vif.reg_wdata = we ? wdata : $urandom();
      sb.access_start(we, addr, wdata, vif.edge_count);
      waited = 0;
      forever begin
        @(negedge vif.reg_clk);
        if (!vif.reg_rst_n) begin
          vif.reg_req = 1'b0;
          sb.access_abort(we, addr, wdata, vif.edge_count);
          return;
        end
        if (vif.reg_ack)
          break;
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          fail($sformatf("register access to %04h not acknowledged", addr));
          vif.reg_req = 1'b0;
          return;
        end
      end
      rdata = vif.reg_rdata;
      sb.access_end(we, addr, wdata, vif.edge_count);
      done = 1;
      vif.reg_req = 1'b0;
      // DR-3: the port must have captured the access, so the bus changes as soon as reg_req falls
      vif.reg_we = 1'($urandom_range(1));
      vif.reg_addr = 16'($urandom());
      vif.reg_wdata = $urandom();
      waited = 0;
      while (vif.reg_ack) begin
        @(negedge vif.reg_clk);
        if (!vif.reg_rst_n)
          return;
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          fail($sformatf("reg_ack for %04h did not fall", addr));
          return;
        end
      end
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit done;
      reg_access(1'b1, addr, data, unused, done);
      if (!done && vif.reg_rst_n)
        fail($sformatf("write to %04h not completed", addr));
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      bit done;
      reg_access(1'b0, addr, '0, data, done);
      if (!done && vif.reg_rst_n)
        fail($sformatf("read of %04h not completed", addr));
    endtask

    task reg_check(input logic [15:0] addr, input string what = "");
      logic [31:0] got;
      logic [31:0] want;
      bit known;
      reg_read(addr, got);
      known = sb.reg_expect(addr, want);
      if (known && got !== want)
        fail($sformatf("read %04h %s: got %08h, expected %08h", addr, what, got, want));
    endtask

    task data_write(input logic [127:0] word);
      for (int i = 0; i < 4; i++)
        if (!sb.data_known[i] || sb.data_m[i] != word[32 * i +: 32])
          reg_write(A_DATA + 16'(4 * i), word[32 * i +: 32]);
    endtask

    task rule_write(input int stage, input int way, input logic [7:0] addr, input logic [127:0] word,
                    input bit raw = 0);
      data_write(word);
      reg_write(A_CMD, cmd_word(raw ? OP_RULE_RAW : OP_RULE_WRITE, 1'(stage), 2'(way), addr));
    endtask

    task rule_check(input int stage, input int way, input logic [7:0] addr);
      logic [31:0] got;
      logic [127:0] word;
      reg_write(A_CMD, cmd_word(OP_RULE_READ, 1'(stage), 2'(way), addr));
      for (int i = 0; i < 4; i++) begin
        reg_read(A_RDATA + 16'(4 * i), got);
        word[32 * i +: 32] = got;
      end
      if (word !== sb.rule_at(stage, way, addr, 0))
        fail($sformatf("rule read stage %0d way %0d address %02h: got %032h, expected %032h", stage + 1, way, addr, word,
                       sb.rule_at(stage, way, addr, 0)));
    endtask

    // Waits until every header accepted up to the given edge has its verdict.
    task wait_verdicts(input longint upto);
      int waited;
      waited = 0;
      while (sb.exp_q.size() > 0 && longint'(sb.exp_q[0].accept_edge) <= upto) begin
        @(negedge vif.core_clk);
        waited++;
        if (waited > 50000) begin
          fail("verdicts missing");
          return;
        end
      end
    endtask

    // COUNTER COMMANDS
    task counter_resolve(input bit have_values, input logic [24:0] pkt, input logic [31:0] bytes,
                         output logic [56:0] result);
      wait_verdicts(sb.cmd_t1);
      result = sb.resolve_counter(have_values, pkt, bytes, vif.edge_count);
    endtask

    task counter_cmd(input logic [2:0] op, input int bank, input logic [7:0] addr, output logic [56:0] result);
      logic [31:0] pkt;
      logic [31:0] bytes;
      reg_write(A_CMD, cmd_word(op, 1'($urandom_range(1)), 2'(bank), addr));
      reg_read(A_CNT_PKT, pkt);
      reg_read(A_CNT_BYTE, bytes);
      if (pkt[31:25] != 0)
        fail($sformatf("CNT_PKT bits 31:25 not zero: %08h", pkt));
      counter_resolve(1, pkt[24:0], bytes, result);
    endtask

    task counter_raw(input int bank, input logic [7:0] addr, input logic [63:0] word);
      logic [56:0] unused;
      data_write({64'd0, word});
      reg_write(A_CMD, cmd_word(OP_CNT_RAW, 1'($urandom_range(1)), 2'(bank), addr));
      counter_resolve(0, '0, '0, unused);
    endtask

    // A counter read whose counts are left unread; the model takes its own
    task counter_read_only(input int bank, input logic [7:0] addr);
      logic [56:0] unused;
      reg_write(A_CMD, cmd_word(OP_CNT_READ, 1'($urandom_range(1)), 2'(bank), addr));
      counter_resolve(0, '0, '0, unused);
    endtask

    task counter_check(input int bank, input logic [7:0] addr);
      logic [56:0] unused;
      counter_cmd(OP_CNT_READ, bank, addr, unused);
    endtask

    // TIMING HELPERS
    task core_cycles(input int n);
      repeat (n) @(negedge vif.core_clk);
    endtask

    task reg_cycles(input int n);
      repeat (n) @(negedge vif.reg_clk);
    endtask

    // Stops the source and waits until every verdict is out and the counters are quiet.
    task drain();
      int waited;
      src_mode = SRC_NONE;
      src_q.delete();
      vrd_mode = VRD_HIGH;
      stall_until = 0;
      waited = 0;
      while (have_item || sb.exp_q.size() > 0) begin
        @(negedge vif.core_clk);
        waited++;
        if (waited == 100000) begin
          fail($sformatf("%0d verdicts never came", sb.exp_q.size()));
          return;
        end
      end
      core_cycles(COMMIT_DELAY + 24);
    endtask

    task wait_queue_empty();
      while (src_q.size() > 0 || have_item)
        @(negedge vif.core_clk);
    endtask

    // In the error run the interrupt model must know every bit, or a check would be skipped unseen
    bit irq_must_be_known = 0;

    task check_irq(input string where);
      bit expect_pin;
      reg_cycles(4);
      if (irq_must_be_known && (sb.irq_unsure != 0 || sb.s1_log_unsure || sb.s2_log_unsure || sb.cnt_log_unsure))
        fail($sformatf("bench: interrupt state unknown to the model at %s", where));
      reg_check(A_IRQ_STAT, where);
      reg_check(A_S1_LOG, where);
      reg_check(A_S2_LOG, where);
      reg_check(A_CNT_LOG, where);
      if (sb.irq_unsure == 0) begin
        expect_pin = (sb.irq_stat_m & sb.irq_en_m) != 0;
        if (vif.reg_irq !== expect_pin)
          fail($sformatf("reg_irq %0b, expected %0b (%s)", vif.reg_irq, expect_pin, where));
      end
    endtask

    task set_reg_period(input real p);
      reg_period = p;
    endtask

    // RESETS
    task power_up();
      vif.core_rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      sb.model_reset();
      for (int i = 0; i < 4; i++) begin
        sb.data_m[i] = '0;
        sb.data_known[i] = 1;
        sb.rdata_m[i] = '0;
      end
      sb.rdata_known = 1;
      sb.cnt_known = 1;
      reg_cycles(6);
      checks_on = 1;
      reg_checks_on = 1;
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1'b1;
      core_cycles(3);
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
    endtask

    task core_reset_pulse(input int cycles);
      vif.core_rst_n = 1'b0;
      core_cycles(cycles);
      #(core_period * 0.2);
      vif.core_rst_n = 1'b1;
    endtask

    task wait_init();
      int waited;
      waited = 0;
      while (in_core_reset || initializing) begin
        @(negedge vif.core_clk);
        waited++;
        if (waited > 2000) begin
          fail("initialization never finished (hdr_ready stayed low)");
          return;
        end
      end
      if (!profiles_checked)
        check_profiles();
    endtask

    // The profile set, the scoreboard and tests/cases are made for PROFILES, so any other count stops the run
    bit profiles_checked = 0;

    task check_profiles();
      logic [31:0] id;
      profiles_checked = 1;
      reg_read(A_ID, id);
      if (id != ID_VALUE) begin
        fail($sformatf("ID reads %08h: PROFILES is %0d in the design but %0d in the testbench and tests/cases",
                       id, id[7:0], PROFILES));
        $finish;
      end
    endtask

    // TABLE AND TRAFFIC GENERATION

    rule_t rules1 [$];
    rule_t rules2 [$];
    logic [11:0] label_pool [$];
    int rule_id = 1;
    int mix_stage2 = 35;
    int mix_stage1 = 35;
    int mix_near = 10;

    function logic [103:0] pm1(input int p);
      return sb.pmask1[0][p];
    endfunction

    function logic [91:0] pm2(input int p);
      return sb.pmask2[0][p];
    endfunction

    task add_rule1(input logic [103:0] key, input int profile, input int priority_level, input logic [11:0] label,
                   input logic [7:0] order, output bit ok);
      rule_t r;
      int slot;
      ok = 0;
      key = key & pm1(profile);
      slot = sb.place(0, key, profile, order);
      if (slot < 0)
        return;
      r = '0;
      r.key = key;
      r.profile = 4'(profile);
      r.priority_level = 6'(priority_level);
      r.result = {12'd0, label};
      r.way = 2'(slot / 256);
      r.addr = 8'(slot % 256);
      rule_write(0, slot / 256, 8'(slot % 256), rule1_word(1'b1, key, 4'(profile), 6'(priority_level), label));
      rules1.push_back(r);
      ok = 1;
    endtask

    task add_rule2(input logic [91:0] key, input int profile, input int priority_level, input logic [23:0] action,
                   input logic [7:0] order, output bit ok);
      rule_t r;
      int slot;
      ok = 0;
      key = key & pm2(profile);
      slot = sb.place(1, {12'd0, key}, profile, order);
      if (slot < 0)
        return;
      r = '0;
      r.key = {12'd0, key};
      r.profile = 4'(profile);
      r.priority_level = 6'(priority_level);
      r.result = action;
      r.way = 2'(slot / 256);
      r.addr = 8'(slot % 256);
      rule_write(1, slot / 256, 8'(slot % 256), rule2_word(1'b1, key, 4'(profile), 6'(priority_level), action));
      rules2.push_back(r);
      ok = 1;
    endtask

    // Unique per rule and apart from every default action (bit 23 clear, defaults have it set)
    function logic [23:0] new_action();
      logic [23:0] a;
      a = {1'b0, 7'($urandom()), 16'(rule_id)};
      rule_id++;
      return a;
    endfunction

    function logic [255:0] aim_stage1(input logic [255:0] m, input rule_t r);
      logic [103:0] mask;
      mask = pm1(int'(r.profile));
      m[103:0] = (m[103:0] & ~mask) | (r.key & mask);
      return m;
    endfunction

    function logic [255:0] aim_stage2(input logic [255:0] m, input rule_t q);
      logic [11:0] want;
      logic [11:0] lmask;
      logic [11:0] label;
      logic [7:0] smask;
      logic [7:0] slot_value;
      bit via_default;
      int candidates [$];
      int n;
      logic [91:0] qmask;
      qmask = pm2(int'(q.profile));
      want = q.key[91:80];
      lmask = qmask[91:80];
      via_default = 0;
      foreach (rules1[i])
        if ((rules1[i].result[11:0] & lmask) == (want & lmask))
          candidates.push_back(i);
      if (candidates.size() > 0 && $urandom_range(3) != 0) begin
        n = candidates[$urandom_range(candidates.size() - 1)];
        m = aim_stage1(m, rules1[n]);
        label = rules1[n].result[11:0];
      end else begin
        candidates.delete();
        for (int p = 0; p < 16; p++)
          if ((sb.deflabel[0][p] & lmask) == (want & lmask))
            candidates.push_back(p);
        if (candidates.size() == 0)
          return m;
        n = candidates[$urandom_range(candidates.size() - 1)];
        m[131:128] = 4'(n);
        label = sb.deflabel[0][n];
        via_default = 1;
      end
      for (int j = 0; j < 10; j++) begin
        n = int'(sb.sel[0][label[11:8]][j]);
        smask = qmask[8 * j +: 8];
        slot_value = q.key[8 * j +: 8];
        if (n <= 12 && !via_default)
          continue;
        if (n == 16)
          continue;
        m[8 * n +: 8] = (m[8 * n +: 8] & ~smask) | (slot_value & smask);
      end
      return m;
    endfunction

    function logic [13:0] random_len();
      case ($urandom_range(9))
        0: return 14'd0;
        1: return 14'h3FFF;
        2: return 14'd64;
        default: return 14'($urandom_range(16383));
      endcase
    endfunction

    function header_t make_header();
      header_t h;
      logic [255:0] m;
      int pick;
      int bit_index;
      m = random_meta();
      pick = $urandom_range(99);
      if (pick < mix_stage2 && rules2.size() > 0)
        m = aim_stage2(m, rules2[$urandom_range(rules2.size() - 1)]);
      else if (pick < mix_stage2 + mix_stage1 && rules1.size() > 0)
        m = aim_stage1(m, rules1[$urandom_range(rules1.size() - 1)]);
      else if (pick < mix_stage2 + mix_stage1 + mix_near && rules1.size() > 0) begin
        m = aim_stage1(m, rules1[$urandom_range(rules1.size() - 1)]);
        bit_index = $urandom_range(103);
        m[bit_index] = ~m[bit_index];
      end
      h.meta = m;
      h.len = random_len();
      h.tag = next_tag;
      next_tag++;
      return h;
    endfunction

    function header_t header_for(input logic [255:0] m, input logic [13:0] len);
      header_t h;
      h.meta = m;
      h.len = len;
      h.tag = next_tag;
      next_tag++;
      return h;
    endfunction

    task push_header(input logic [255:0] m, input logic [13:0] len);
      item_t it;
      it = '0;
      it.hdr = header_for(m, len);
      src_q.push_back(it);
    endtask

    task push_idle(input int n);
      item_t it;
      it = '0;
      it.idle = 1'b1;
      repeat (n) src_q.push_back(it);
    endtask

    // Profiles and hash masks: wide hash masks on ways 0 to 2, a narrow one on way 3 for wildcard rules.
    // The first PROFILES entries are used; the first four alone still mix exact and wildcard rules.
    task program_profiles();
      logic [103:0] p1 [12];
      logic [91:0] p2 [12];
      logic [103:0] h1 [4];
      logic [91:0] h2 [4];
      p1[0] = '1;
      p1[1] = ~(byte_mask1(8, 9) | byte_mask1(0, 0));
      p1[2] = byte_mask1(4, 7) | byte_mask1(12, 12);
      p1[3] = byte_mask1(12, 12);
      p1[4] = byte_mask1(10, 12);
      p1[5] = byte_mask1(0, 7) | byte_mask1(12, 12);
      p1[6] = byte_mask1(1, 3) | byte_mask1(12, 12);
      p1[7] = '1;
      p1[8] = byte_mask1(0, 3) | byte_mask1(12, 12);
      p1[9] = byte_mask1(4, 7) | byte_mask1(10, 12);
      p1[10] = byte_mask1(8, 12);
      p1[11] = ~byte_mask1(8, 9);
      p2[0] = '1;
      p2[1] = slot_mask2(1, 0, 3);
      p2[2] = slot_mask2(1, 0, -1);
      p2[3] = slot_mask2(0, 0, 1);
      p2[4] = slot_mask2(1, 0, 0);
      p2[5] = slot_mask2(1, 0, 5);
      p2[6] = slot_mask2(0, 0, 3);
      p2[7] = '1;
      p2[8] = slot_mask2(1, 0, 7);
      p2[9] = slot_mask2(0, 0, 5);
      p2[10] = slot_mask2(1, 0, 1);
      p2[11] = slot_mask2(0, 0, 9);
      h1[0] = '1;
      h1[1] = p1[1];
      h1[2] = byte_mask1(4, 7) | byte_mask1(12, 12);
      h1[3] = byte_mask1(12, 12);
      h2[0] = '1;
      h2[1] = slot_mask2(1, 0, 3);
      h2[2] = slot_mask2(1, 0, -1);
      h2[3] = slot_mask2(0, 0, 0);
      for (int p = 0; p < PROFILES; p++)
        for (int i = 0; i < 4; i++) begin
          if (mask_word(p1[p], i) != mask_word(sb.pmask1[0][p], i))
            reg_write(A_PMASK1 + 16'(16 * p + 4 * i), mask_word(p1[p], i));
          if (mask_word({12'd0, p2[p]}, i) != mask_word({12'd0, sb.pmask2[0][p]}, i))
            reg_write(A_PMASK2 + 16'(16 * p + 4 * i), mask_word({12'd0, p2[p]}, i));
        end
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 4; i++) begin
          if (mask_word(h1[w], i) != mask_word(sb.hmask1[0][w], i))
            reg_write(A_HMASK1 + 16'(16 * w + 4 * i), mask_word(h1[w], i));
          if (mask_word({12'd0, h2[w]}, i) != mask_word({12'd0, sb.hmask2[0][w]}, i))
            reg_write(A_HMASK2 + 16'(16 * w + 4 * i), mask_word({12'd0, h2[w]}, i));
        end
    endtask

    // Defaults per egress port and class, byte selects per class
    task program_defaults(input int classes);
      logic [31:0] lo;
      logic [31:0] hi;
      int n;
      label_pool.delete();
      for (int port = 0; port < 16; port++)
        reg_write(A_DEFLABEL + 16'(4 * port), {20'd0, 4'($urandom_range(classes - 1)), 8'(port * 16 + 5)});
      for (int c = 0; c < classes; c++)
        reg_write(A_DEFACTION + 16'(4 * c), {8'd0, 1'b1, 7'(c), 16'($urandom())});
      for (int c = 0; c < classes; c++) begin
        lo = '0;
        hi = '0;
        for (int j = 0; j < 10; j++) begin
          if (c == 1 && j >= 8)
            n = $urandom_range(12);
          else
            n = 13 + ((c * 3 + j * 2) % 19);
          if (j < 6)
            lo[5 * j +: 5] = 5'(n);
          else
            hi[5 * (j - 6) +: 5] = 5'(n);
        end
        reg_write(A_SEL + 16'(8 * c), lo);
        reg_write(A_SEL + 16'(8 * c + 4), hi);
      end
      for (int i = 0; i < 6; i++)
        label_pool.push_back({4'($urandom_range(classes - 1)), 8'($urandom())});
    endtask

    // Exact rules four times in ten, the wildcard profiles below PROFILES share the rest
    function int random_profile1();
      int pick;
      pick = $urandom_range(9);
      return (pick < 4) ? 0 : 1 + (pick - 4) % (PROFILES - 1);
    endfunction

    function int random_profile2();
      int pick;
      pick = $urandom_range(9);
      return (pick < 4) ? 0 : 1 + (pick - 4) % (PROFILES - 1);
    endfunction

    task add_random_rules(input int n1, input int n2);
      bit ok;
      logic [91:0] k2;
      logic [11:0] label;
      int p;
      for (int i = 0; i < n1; i++) begin
        add_rule1({$urandom(), $urandom(), $urandom(), 8'($urandom())}, random_profile1(),
                  10 * $urandom_range(1, 5), label_pool[$urandom_range(label_pool.size() - 1)], 8'b11_10_01_00, ok);
      end
      for (int i = 0; i < n2; i++) begin
        if ($urandom_range(2) == 0)
          label = sb.deflabel[0][$urandom_range(15)];
        else
          label = label_pool[$urandom_range(label_pool.size() - 1)];
        k2 = {label, $urandom(), $urandom(), 16'($urandom())};
        p = random_profile2();
        add_rule2(k2, p, 10 * $urandom_range(1, 5), new_action(), 8'b11_10_01_00, ok);
      end
    endtask

    task standard_tables(input int n1, input int n2, input int classes);
      program_profiles();
      program_defaults(classes);
      add_random_rules(n1, n2);
      note($sformatf("tables: %0d stage-1 and %0d stage-2 rules placed", rules1.size(), rules2.size()));
    endtask

    // Counters that the model holds nonzero, plus the given count of zero ones
    task check_counters(input int max_nonzero, input int zeros);
      int checked;
      logic [56:0] d;
      int status;
      checked = 0;
      for (int b = 0; b < 4; b++)
        for (int a = 0; a < 256; a++) begin
          d = secded_decode(sb.counter[b][a], status);
          if ((d != 0 || status != 0) && checked < max_nonzero) begin
            counter_check(b, 8'(a));
            checked++;
          end
        end
      for (int i = 0; i < zeros; i++)
        counter_check($urandom_range(3), 8'($urandom()));
    endtask

    function void print_coverage();
      note($sformatf("verdicts %0d, stage-1 hits per way %0d %0d %0d %0d, stage-2 hits per way %0d %0d %0d %0d",
                     sb.cov_verdicts, sb.cov_s1_hit[0], sb.cov_s1_hit[1], sb.cov_s1_hit[2], sb.cov_s1_hit[3],
                     sb.cov_s2_hit[0], sb.cov_s2_hit[1], sb.cov_s2_hit[2], sb.cov_s2_hit[3]));
      note($sformatf("default labels %0d, default actions %0d, ties %0d/%0d, wildcard wins %0d/%0d, high profiles %0d, two readings %0d",
                     sb.cov_def_label, sb.cov_def_action, sb.cov_s1_tie, sb.cov_s2_tie, sb.cov_s1_wild, sb.cov_s2_wild, sb.cov_high_profile,
                     sb.cov_two_candidates));
    endfunction

    function void require(input bit condition, input string what);
      if (!condition)
        fail($sformatf("run did not exercise: %s", what));
    endfunction

    // RUNS
    // RUN: workload
    // Sustained full-rate traffic on the tables of tests/cases, counter polling, throughput and latency figures (DR-1, DR-9)
    logic [47:0] setup_mem [0:32767];
    logic [43:0] verdict_mem [0:16383];
    logic [71:0] count_mem [0:4095];

    function bit load_workload_files(output int setup_count, output int count_lines);
      setup_count = -1;
      count_lines = -1;
      header_count = -1;
      for (int i = 0; i < 32768; i++)
        setup_mem[i] = '0;
      for (int i = 0; i < 16384; i++) begin
        header_mem[i] = '0;
        verdict_mem[i] = '1;
      end
      for (int i = 0; i < 4096; i++)
        count_mem[i] = '0;
      $readmemh("tests/cases/workload_setup.memh", setup_mem);
      $readmemh("tests/cases/workload_headers.memh", header_mem);
      $readmemh("tests/cases/workload_verdicts.memh", verdict_mem);
      $readmemh("tests/cases/workload_counters.memh", count_mem);
      for (int i = 0; i < 32768; i++)
        if (setup_mem[i][47:32] == 16'hFFFF) begin
          setup_count = i;
          break;
        end
      for (int i = 0; i < 16384; i++)
        if (header_mem[i] == '1) begin
          header_count = i;
          break;
        end
      for (int i = 0; i < 4096; i++)
        if (count_mem[i] == '1) begin
          count_lines = i;
          break;
        end
      if (setup_count < 1 || header_count < 1 || count_lines < 0) begin
        fail($sformatf("workload files missing or unterminated (setup %0d, headers %0d, counters %0d lines)",
                       setup_count, header_count, count_lines));
        return 0;
      end
      if (verdict_mem[header_count - 1] == '1 || verdict_mem[header_count] != '1) begin
        fail("workload verdict file does not have one line per header");
        return 0;
      end
      return 1;
    endfunction

    // The model's verdicts and counts against the scoreboard's, on the tables as loaded
    function void cross_check_model(input int count_lines, output int hot_bank [4], output int hot_addr [4]);
      int status;
      logic [56:0] expected [4][256];
      bit listed [4][256];
      int hits [4][256];
      result_t r;
      header_t h;
      int mismatches;
      int b;
      int a;
      int best;
      mismatches = 0;
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++) begin
          expected[w][i] = secded_decode(sb.counter[w][i], status);
          listed[w][i] = 0;
          hits[w][i] = 0;
        end
      for (int i = 0; i < header_count; i++) begin
        h = header_from_file(i);
        r = sb.lookup(h.meta, 0);
        if ({r.action, r.label, h.tag} != verdict_mem[i]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("workload header %0d: model file verdict %011h, scoreboard %06h %03h %02h", i, verdict_mem[i],
                           r.action, r.label, h.tag));
        end
        if (r.s2_hit) begin
          expected[r.s2_way][r.s2_addr] = count_hit(expected[r.s2_way][r.s2_addr], h.len);
          hits[r.s2_way][r.s2_addr]++;
        end
      end
      for (int i = 0; i < count_lines; i++) begin
        b = int'(count_mem[i][71:68]);
        a = int'(count_mem[i][67:60]);
        if (b > 3) begin
          fail($sformatf("workload counter line %0d names bank %0d", i, b));
          continue;
        end
        listed[b][a] = 1;
        if (count_mem[i][59:32] != {3'd0, expected[b][a][24:0]} || count_mem[i][31:0] != expected[b][a][56:25])
          fail($sformatf("workload counter bank %0d address %02h: model file %0d/%0d, scoreboard %0d/%0d", b, a,
                         count_mem[i][59:32], count_mem[i][31:0], expected[b][a][24:0], expected[b][a][56:25]));
      end
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++)
          if (expected[w][i] != 0 && !listed[w][i])
            fail($sformatf("workload counter bank %0d address %02h: scoreboard %0d packets, missing from the model file", w, i,
                           expected[w][i][24:0]));

      // Most used counters for polling
      for (int k = 0; k < 4; k++) begin
        best = -1;
        hot_bank[k] = 0;
        hot_addr[k] = 0;
        for (int w = 0; w < 4; w++)
          for (int i = 0; i < 256; i++)
            if (hits[w][i] > best) begin
              best = hits[w][i];
              hot_bank[k] = w;
              hot_addr[k] = i;
            end
        hits[hot_bank[k]][hot_addr[k]] = -1;
      end
    endfunction

    task run_workload();
      int setup_count;
      int count_lines;
      int hot_bank [4];
      int hot_addr [4];
      logic [15:0] addr;
      logic [31:0] data;
      longint window_start;
      longint window_end;
      int accepted_start;
      int accepted_end;
      longint traffic_start_edge;
      real mpps;
      logic [56:0] result;
      int polls;
      longint poll_start;
      int poll_accepted;
      bit busy;
      watchdog_ns = 400000.0;
      if (!load_workload_files(setup_count, count_lines))
        return;
      note($sformatf("workload: %0d setup writes, %0d headers, %0d nonzero counters", setup_count, header_count, count_lines));
      power_up();
      wait_init();

      // Setup replay; DR-1: the tables are filled by the model's cuckoo placement
      set_reg_period(reg_setup);
      for (int i = 0; i < setup_count; i++) begin
        addr = setup_mem[i][47:32];
        data = setup_mem[i][31:0];
        if ({addr[15:4], 4'd0} == A_DATA && sb.data_known[addr[3:2]] && sb.data_m[addr[3:2]] == data)
          continue;
        reg_write(addr, data);
        if (addr == A_CMD && data[14:12] == OP_CNT_RAW)
          counter_resolve(0, '0, '0, result);
        else if (addr == A_CMD && (data[14:12] == OP_CNT_READ || data[14:12] == OP_CNT_CLEAR))
          fail("bench: counter reads in the workload setup are not replayed");
      end
      reg_write(A_IRQ_EN, 32'hF);
      set_reg_period(reg_nominal);
      cross_check_model(count_lines, hot_bank, hot_addr);

      // Steady state at full rate; rule and configuration reads run beside it and must cost nothing
      src_mode = SRC_WORKLOAD;
      vrd_mode = VRD_HIGH;
      traffic_start_edge = vif.edge_count;
      while (sb.accepted_total < 64)
        @(negedge vif.core_clk);
      @(posedge vif.core_clk);
      window_start = last_accept_edge;
      accepted_start = sb.accepted_total;
      busy = 1;
      fork
        begin
          core_cycles(4000);
          busy = 0;
        end
        begin
          while (busy) begin
            pick_rule_slot();
            rule_check(pick_stage, pick_way, pick_addr);
            reg_check(A_HMASK1 + 16'(4 * $urandom_range(15)));
            reg_check(A_DEFACTION + 16'(4 * $urandom_range(15)));
          end
        end
      join
      @(posedge vif.core_clk);
      window_end = last_accept_edge;
      accepted_end = sb.accepted_total;
      mpps = real'(accepted_end - accepted_start) * 1000.0 / (real'(window_end - window_start) * core_period);

      // Counter polling by read-and-clear on the busiest counters
      poll_start = vif.edge_count;
      poll_accepted = sb.accepted_total;
      busy = 1;
      polls = 0;
      fork
        begin
          core_cycles(12000);
          busy = 0;
        end
        begin
          while (busy) begin
            counter_cmd((polls % 5 == 4) ? OP_CNT_READ : OP_CNT_CLEAR, hot_bank[polls % 4], 8'(hot_addr[polls % 4]), result);
            polls++;
          end
        end
      join
      note($sformatf("workload: %0.1f headers per microsecond while polling counters",
                     real'(sb.accepted_total - poll_accepted) * 1000.0 / (real'(vif.edge_count - poll_start) * core_period)));
      drain();
      $display("FIGURE power_from_ns %0.1f", real'(traffic_start_edge) * core_period);
      $display("FIGURE power_to_ns %0.1f", real'(vif.edge_count) * core_period);
      check_counters(20, 4);
      check_irq("after the workload");
      note($sformatf("workload: %0d passes over the headers, %0d counter polls, window %0d cycles with %0d headers",
                     header_passes, polls, window_end - window_start, accepted_end - accepted_start));
      require(polls >= 8, "counter polling under traffic");
      require(forced_skips > 0, "an issue cycle skipped for a counter command");
      require(sb.latency_checked > 1000, "latency measured on the workload");
      $display("FIGURE mpps %0.1f", mpps);
      $display("FIGURE latency_cycles %0d", sb.latency_max);
    endtask

    // A random rule slot, valid where one is found within 64 tries
    int pick_stage = 0;
    int pick_way = 0;
    logic [7:0] pick_addr = '0;

    function void pick_rule_slot();
      for (int i = 0; i < 64; i++) begin
        pick_stage = $urandom_range(1);
        pick_way = $urandom_range(3);
        pick_addr = 8'($urandom());
        if ((pick_stage == 0 ? sb.table1[pick_way][pick_addr][126] : sb.table2[pick_way][pick_addr][126]) == 1'b1)
          return;
      end
    endfunction

    // RUN: backpressure
    // Random and long vrd_ready stalls: no loss, order kept, hdr_ready low once the queue has no credit
    task run_backpressure();
      logic [56:0] result;
      watchdog_ns = 200000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      standard_tables(16, 16, 4);
      set_reg_period(reg_nominal);
      garbage_when_blocked = 1;
      idle_percent = 10;
      src_mode = SRC_RANDOM;

      vrd_mode = VRD_RANDOM;
      vrd_high_percent = 60;
      core_cycles(1500);

      // Long stall fills the queue
      stall_until = vif.edge_count + 400;
      core_cycles(380);
      if (sb.outstanding != QUEUE_DEPTH)
        fail($sformatf("%0d headers outstanding after a long stall, expected the full queue of %0d", sb.outstanding, QUEUE_DEPTH));
      if (vif.hdr_ready)
        fail("hdr_ready high with the verdict queue full");
      core_cycles(40);

      vrd_high_percent = 25;
      core_cycles(1500);

      // A counter command while the queue is full; its result is judged once the verdicts flow again
      stall_until = vif.edge_count + 1200;
      core_cycles(50);
      if (rules2.size() > 0) begin
        counter_cmd(OP_CNT_CLEAR, int'(rules2[0].way), rules2[0].addr, result);
        counter_cmd(OP_CNT_READ, int'(rules2[1 % rules2.size()].way), rules2[1 % rules2.size()].addr, result);
      end
      while (vif.edge_count < stall_until)
        @(negedge vif.core_clk);

      // Short toggles
      vrd_high_percent = 50;
      idle_percent = 0;
      core_cycles(1500);
      vrd_high_percent = 90;
      core_cycles(800);
      drain();
      check_counters(20, 2);
      check_irq("after backpressure");
      require(sb.max_outstanding == QUEUE_DEPTH, "a full verdict queue");
      require(sb.cov_s2_hit[0] + sb.cov_s2_hit[1] + sb.cov_s2_hit[2] + sb.cov_s2_hit[3] > 50, "stage-2 hits under backpressure");
    endtask

    // RUN: regtraffic
    // Rule writes, deletes and rewrites (DR-8), rule reads, configuration and counter access in mid-traffic
    task run_regtraffic();
      logic [56:0] result;
      rule_t r;
      int i;
      int c;
      int rewrites;
      int deletes;
      watchdog_ns = 300000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      standard_tables(20, 20, 4);
      set_reg_period(reg_nominal);
      idle_percent = 20;
      garbage_when_blocked = 1;
      src_mode = SRC_RANDOM;
      vrd_mode = VRD_RANDOM;
      vrd_high_percent = 90;
      rewrites = 0;
      deletes = 0;
      for (int k = 0; k < 64; k++) begin
        case ($urandom_range(11))
          0, 1: if (rules2.size() > 0) begin
            // DR-8: rewrite in place with the upper action bits inverted, so an OR-ing write shows
            i = $urandom_range(rules2.size() - 1);
            r = rules2[i];
            r.result = {1'b0, ~r.result[22:16], 16'(rule_id)};
            rule_id++;
            rule_write(1, int'(r.way), r.addr, rule2_word(1'b1, r.key[91:0], r.profile, r.priority_level, r.result));
            rules2[i] = r;
            rewrites++;
          end
          2: if (rules1.size() > 0) begin
            i = $urandom_range(rules1.size() - 1);
            r = rules1[i];
            r.result = {12'd0, label_pool[$urandom_range(label_pool.size() - 1)]};
            r.priority_level = 6'($urandom_range(63));
            rule_write(0, int'(r.way), r.addr, rule1_word(1'b1, r.key, r.profile, r.priority_level, r.result[11:0]));
            rules1[i] = r;
            rewrites++;
          end
          3: if (rules2.size() > 4) begin
            // DR-8: delete keeps every other field, so an OR-ing write leaves the rule valid
            i = $urandom_range(rules2.size() - 1);
            r = rules2[i];
            rule_write(1, int'(r.way), r.addr, rule2_word(1'b0, r.key[91:0], r.profile, r.priority_level, r.result));
            rules2.delete(i);
            deletes++;
          end
          4: if (rules1.size() > 4) begin
            i = $urandom_range(rules1.size() - 1);
            r = rules1[i];
            rule_write(0, int'(r.way), r.addr, rule1_word(1'b0, r.key, r.profile, r.priority_level, r.result[11:0]));
            rules1.delete(i);
            deletes++;
          end
          5: add_random_rules($urandom_range(1), 1);
          6: begin
            pick_rule_slot();
            rule_check(pick_stage, pick_way, pick_addr);
            rule_check($urandom_range(1), $urandom_range(3), 8'($urandom()));
          end
          7: begin
            c = $urandom_range(3);
            case ($urandom_range(2))
              0: reg_write(A_DEFACTION + 16'(4 * c), {8'd0, 1'b1, 7'(c), 16'($urandom())});
              1: reg_write(A_DEFLABEL + 16'(4 * $urandom_range(15)), {20'd0, 4'(c), 8'($urandom())});
              default: reg_write(A_SEL + 16'(8 * c + 4), {12'd0, 5'(13 + $urandom_range(18)), 5'(13 + $urandom_range(18)),
                                                        5'(13 + $urandom_range(18)), 5'(13 + $urandom_range(18))});
            endcase
          end
          8: begin
            reg_check(A_DEFACTION + 16'(4 * $urandom_range(15)));
            reg_check(A_SEL + 16'(4 * $urandom_range(31)));
            reg_check(A_PMASK2 + 16'(4 * $urandom_range(31)));
            reg_check(A_HMASK1 + 16'(4 * $urandom_range(31)));
          end
          9: if (rules2.size() > 0) begin
            i = $urandom_range(rules2.size() - 1);
            counter_cmd(OP_CNT_READ, int'(rules2[i].way), rules2[i].addr, result);
          end
          10: if (rules2.size() > 0) begin
            i = $urandom_range(rules2.size() - 1);
            counter_cmd(OP_CNT_CLEAR, int'(rules2[i].way), rules2[i].addr, result);
          end
          default: begin
            reg_write(A_IRQ_EN, {28'd0, 4'($urandom())});
            reg_check(A_IRQ_EN);
            reg_check(A_DATA + 16'(4 * $urandom_range(3)));
            reg_check(A_STATUS);
          end
        endcase
        reg_cycles($urandom_range(3));
      end

      // Profile and hash-mask changes under traffic
      reg_write(A_PMASK2 + 16'(16 * 1 + 4), 32'h0000_FFFF);
      reg_write(A_HMASK2 + 16'(16 * 3), 32'h0000_0F0F);
      reg_write(A_PMASK1 + 16'(16 * (PROFILES - 1) + 8), 32'h0000_FF00);
      core_cycles(600);
      reg_check(A_PMASK2 + 16'(16 * 1 + 4));
      reg_check(A_HMASK2 + 16'(16 * 3));
      drain();
      check_counters(32, 4);
      for (int k = 0; k < 4 && k < rules2.size(); k++)
        rule_check(1, int'(rules2[k].way), rules2[k].addr);
      check_irq("after register traffic");
      note($sformatf("regtraffic: %0d rewrites, %0d deletes", rewrites, deletes));
      require(sb.cov_two_candidates > 0, "a header in flight during a table or configuration write");
      require(rewrites > 4 && deletes > 2, "rule rewrites and deletes");
    endtask

    // RUN: core_reset
    // core_rst_n alone in mid-traffic after configuration changes (DR-7), at each phase of a register read (DR-4),
    // and an access in the first cycle after the reset ends
    task config_reset_check(input string where);
      for (int a = 0; a < 16'h0080; a += 4) begin
        reg_check(A_HMASK1 + 16'(a), where);
        reg_check(A_DEFLABEL + 16'(a), where);
        reg_check(A_SEL + 16'(a), where);
      end
      for (int a = 0; a < 16 * PROFILES; a += 4) begin
        reg_check(A_PMASK1 + 16'(a), where);
        reg_check(A_PMASK2 + 16'(a), where);
      end
      reg_check(A_IRQ_EN, where);
      reg_check(A_STATUS, where);
      check_irq(where);
    endtask

    task run_core_reset();
      logic [31:0] got;
      logic [31:0] marker;
      logic [15:0] addr;
      logic [127:0] word;
      bit done;
      real offset;
      longint rel_edge;
      int variants;
      watchdog_ns = 300000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      standard_tables(8, 8, 4);
      set_reg_period(reg_nominal);

      // Configuration and status away from reset values
      reg_write(A_IRQ_EN, 32'hF);
      counter_raw(3, 8'hF0, secded_encode(counts(25'd5, 32'd500)) ^ 64'h0000_0000_0010_0000);
      reg_write(A_SEL + 16'h0078, 32'h0FFF_FFFF);
      reg_write(A_PMASK1 + 16'(16 * (PROFILES - 1) + 12), 32'h0000_0011);
      reg_write(A_PMASK2 + 16'h0008, 32'h0123_4567);
      reg_write(A_DEFACTION + 16'h003C, 32'h00AB_CDEF);
      src_mode = SRC_RANDOM;
      idle_percent = 5;
      vrd_mode = VRD_HIGH;
      core_cycles(600);
      check_irq("before the core reset");
      if (!vif.reg_irq)
        fail("reg_irq low with an enabled status bit set before the core reset");

      // DR-7: core reset in mid-traffic returns everything to reset values
      #(core_period * 0.37);
      core_reset_pulse(6);
      wait_init();
      config_reset_check("after core reset");
      for (int k = 0; k < 4; k++) begin
        if (k < rules1.size())
          rule_check(0, int'(rules1[k].way), rules1[k].addr);
        if (k < rules2.size()) begin
          rule_check(1, int'(rules2[k].way), rules2[k].addr);
          counter_check(int'(rules2[k].way), rules2[k].addr);
        end
      end
      counter_check(3, 8'hF0);
      rules1.delete();
      rules2.delete();
      core_cycles(300);

      // DR-4: a read with core_rst_n asserted at each phase, traffic running
      variants = 0;
      for (int k = 0; k < 26; k++) begin
        marker = 32'h5A00_0000 | 32'(k * 32'h0001_0203);
        reg_write(A_HMASK1 + 16'h0004, marker);
        addr = (k % 4 == 3) ? A_STATUS : ((k % 4 == 2) ? A_ID : A_HMASK1 + 16'h0004);
        offset = -12.0 + real'(k) * 4.3 * core_period;
        // A negative offset raises the request 20 ns into a 40-cycle reset
        fork
          begin
            if (offset < 0.0)
              reg_cycles(2);
            reg_access(1'b0, addr, '0, got, done);
          end
          begin
            if (offset >= 0.0) begin
              @(negedge vif.reg_clk);
              #(offset + 0.3);
            end
            vif.core_rst_n = 1'b0;
            core_cycles((offset < 0.0) ? 40 : 5);
            #(core_period * 0.4);
            vif.core_rst_n = 1'b1;
            rel_edge = vif.edge_count;
          end
        join
        if (!done)
          fail($sformatf("read of %04h with core_rst_n at %0.1f ns never completed", addr, offset));
        else if (addr == A_ID && got != ID_VALUE)
          fail($sformatf("DR-4: ID read %08h with core_rst_n at %0.1f ns", got, offset));
        else if (addr == A_STATUS && got != 32'd1)
          fail($sformatf("DR-4: STATUS read %08h with core_rst_n at %0.1f ns; reads must wait for initialization", got, offset));
        else if (addr != A_ID && addr != A_STATUS && got != marker && got != 32'hFFFF_FFFF)
          fail($sformatf("DR-4: HMASK1 read %08h with core_rst_n at %0.1f ns, expected %08h or the reset value", got, offset,
                         marker));
        if (offset < 0.0 && done && sb.last_t1 < rel_edge + INIT_CYCLES)
          fail($sformatf("read requested during core reset acknowledged %0d cycles after release, before initialization",
                         sb.last_t1 - rel_edge));
        variants++;
        wait_init();
      end
      reg_check(A_HMASK1 + 16'h0004, "after the reset sweep");

      // R2-2: core_rst_n after the core has raised done for a read and before reg_clk has sampled it.
      // reg_clk runs at 40.3 ns here, so done rises well before the sampling edge. The edge is found from an
      // undisturbed read at the same phase: reg_ack was seen 2.5 reg_clk periods after it. The read must
      // return the value from before the reset, and be acknowledged before initialization ends (not again after it).
      set_reg_period(40.3);
      reg_cycles(2);
      for (int k = 0; k < 6; k++) begin
        longint latency;
        real sample;
        marker = 32'hA500_0000 | 32'(k * 32'h0001_0307);
        reg_write(A_HMASK1 + 16'h0004, marker);
        @(negedge vif.reg_clk);
        reg_access(1'b0, A_HMASK1 + 16'h0004, '0, got, done, 1);
        if (!done || got != marker)
          fail($sformatf("R2-2: reference read of HMASK1 returned %08h, expected %08h", got, marker));
        latency = sb.last_t1 - sb.last_t0;
        sample = real'(latency) * core_period - 2.5 * reg_period;
        offset = sample - 4.0 - 2.0 * real'(k);
        @(negedge vif.reg_clk);
        fork
          reg_access(1'b0, A_HMASK1 + 16'h0004, '0, got, done, 1);
          begin
            #(offset);
            vif.core_rst_n = 1'b0;
            core_cycles(6);
            #(core_period * 0.4);
            vif.core_rst_n = 1'b1;
            rel_edge = vif.edge_count;
          end
        join
        if (!done)
          fail($sformatf("R2-2: read with core_rst_n %0.1f ns before reg_clk sampled done never completed", sample - offset));
        else if (got != marker)
          fail($sformatf("R2-2: read with core_rst_n %0.1f ns before reg_clk sampled done returned %08h, expected %08h",
                         sample - offset, got, marker));
        if (done && sb.last_t1 >= rel_edge + INIT_CYCLES)
          fail($sformatf("R2-2: read with core_rst_n %0.1f ns before reg_clk sampled done was acknowledged after initialization",
                         sample - offset));
        variants++;
        wait_init();
      end
      set_reg_period(reg_nominal);
      reg_cycles(2);

      // First reg_clk cycle after the reset ends: STATUS read waits for initialization
      vif.core_rst_n = 1'b0;
      reg_cycles(1);
      @(negedge vif.reg_clk);
      vif.core_rst_n = 1'b1;
      rel_edge = vif.edge_count;
      reg_access(1'b0, A_STATUS, '0, got, done, 1);
      if (!done || got != 32'd1)
        fail($sformatf("STATUS read in the first cycle after core reset returned %08h", got));
      if (sb.last_t1 < rel_edge + INIT_CYCLES)
        fail($sformatf("access in the first cycle after core reset acknowledged after %0d cycles, before initialization",
                       sb.last_t1 - rel_edge));
      wait_init();

      // A write in the first cycle, then a rule command that must not be undone by initialization
      vif.core_rst_n = 1'b0;
      reg_cycles(1);
      @(negedge vif.reg_clk);
      vif.core_rst_n = 1'b1;
      reg_access(1'b1, A_HMASK1 + 16'h0020, 32'h1234_5678, got, done, 1);
      if (!done)
        fail("write in the first cycle after core reset not completed");
      reg_check(A_HMASK1 + 16'h0020, "write in the first cycle after core reset");
      vif.core_rst_n = 1'b0;
      reg_cycles(1);
      @(negedge vif.reg_clk);
      vif.core_rst_n = 1'b1;
      reg_access(1'b1, A_DATA, 32'hCAFE_0001, got, done, 1);
      reg_check(A_DATA, "write in the first cycle after core reset");

      // A rule command in the first cycle is performed after initialization and not undone by it.
      // DATA may or may not be cleared by the reset, so the stored word is taken from DATA as read back.
      word = rule1_word(1'b1, 104'h11_2233_4455_6677_8899_AABB_CCDD, 4'd0, 6'd7, 12'h3A5);
      data_write(word);
      vif.core_rst_n = 1'b0;
      reg_cycles(1);
      @(negedge vif.reg_clk);
      vif.core_rst_n = 1'b1;
      sb.model_hold = 1;
      reg_access(1'b1, A_CMD, cmd_word(OP_RULE_WRITE, 1'b0, 2'd1, 8'h5C), got, done, 1);
      sb.model_hold = 0;
      if (!done)
        fail("rule command in the first cycle after core reset not completed");
      for (int i = 0; i < 4; i++) begin
        reg_read(A_DATA + 16'(4 * i), got);
        word[32 * i +: 32] = got;
        sb.data_m[i] = got;
        sb.data_known[i] = 1;
      end
      sb.table1[1][8'h5C] = with_parity(word[126:0]);
      rule_check(0, 1, 8'h5C);
      wait_init();

      // Tables again, then traffic with counters
      set_reg_period(reg_setup);
      standard_tables(8, 8, 4);
      set_reg_period(reg_nominal);
      core_cycles(1500);
      drain();
      check_counters(16, 2);
      note($sformatf("core reset: %0d read phases", variants));
    endtask

    // RUN: reset_window
    // core_rst_n falls at points across the core_clk cycle, with edge 1 on an issue cycle and on a free cycle,
    // while hdr_valid and vrd_ready are held high
    function string edge_list(input logic [RESET_LAST_EDGE:1] edges);
      string text;
      text = "";
      for (int n = 1; n <= RESET_LAST_EDGE; n++)
        if (edges[n])
          text = {text, $sformatf(" %0d", n)};
      return (text == "") ? " none" : text;
    endfunction

    task run_reset_window();
      // Fall offsets are in cycles after a rising edge. At 0.5 the fall lands on the falling edge at which
      // the bench acts, so the bench may see it before the interface has recorded it.
      real fall_offsets [6] = '{0.1, 0.35, 0.5, 0.65, 0.8, 0.95};
      real rise_offsets [4] = '{0.2, 0.45, 0.7, 0.95};  // cycles after a falling edge
      logic [RESET_LAST_EDGE:1] expected;
      bit issue_first;
      watchdog_ns = 20000.0;
      power_up();
      wait_init();
      src_mode = SRC_RANDOM;
      idle_percent = 0;
      vrd_mode = VRD_HIGH;
      core_cycles(40);

      for (int k = 0; k < 12; k++) begin
        issue_first = (k % 2 == 0);
        expected = issue_first ? 3'b101 : 3'b010;

        // Fall between edge 0 and edge 1, with edge 1 on the wanted kind of cycle
        @(negedge vif.core_clk);
        if ((int'((vif.edge_count + 2) % 2) == sb.phase) != issue_first)
          @(negedge vif.core_clk);
        #((0.5 + fall_offsets[k / 2]) * core_period);
        vif.core_rst_n = 1'b0;
        core_cycles(5 + k % 3);
        #(rise_offsets[k % 4] * core_period);
        vif.core_rst_n = 1'b1;
        wait_init();

        note({$sformatf("core_rst_n fell %0.2f cycles after edge 0, edge 1 on %0s cycle: ", fall_offsets[k / 2],
                        issue_first ? "an issue" : "a free"),
              $sformatf("headers accepted at edges%s, hdr_ready first high at edge %0d after the rise",
                        edge_list(window_accepts), ready_edge_seen)});
        if (window_accepts != expected)
          fail($sformatf("core_rst_n %0.2f cycles after edge 0: headers accepted at edges%s after the fall, expected%s",
                         fall_offsets[k / 2], edge_list(window_accepts), edge_list(expected)));
        core_cycles(24);
      end
      drain();
    endtask

    // RUN: reg_reset
    // reg_rst_n alone in mid-traffic, during a counter read (DR-5), a write in the first cycle after it;
    // traffic, tables, configuration and status unaffected
    task run_reg_reset();
      logic [31:0] got;
      logic [31:0] pkt;
      logic [31:0] bytes;
      logic [56:0] result;
      bit done_cmd;
      bit done_pkt;
      bit done_byte;
      bit done;
      int bank;
      logic [7:0] addr;
      real offset;
      logic [31:0] marker;
      watchdog_ns = 300000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      standard_tables(8, 8, 4);
      set_reg_period(reg_nominal);

      // Status with an enabled bit, so reg_irq must come back after each reset
      counter_raw(2, 8'hE1, secded_encode(counts(25'd9, 32'd900)) ^ 64'h0000_0400_0000_0000);
      reg_write(A_IRQ_EN, 32'h4);
      reg_write(A_DEFACTION + 16'h0008, 32'h0080_1234);
      check_irq("before reg_rst_n");

      // Counts at address 0 of every bank, where a command whose address was lost would land
      for (int b = 0; b < 4; b++)
        counter_raw(b, 8'h00, secded_encode(counts(25'(1000 + b), 32'(70000 + b))));

      // Full-rate traffic, so a counter command waits 16 issue cycles for its slot and is still
      // running in the core when the reset ends and the next request arrives.
      src_mode = SRC_RANDOM;
      idle_percent = 0;
      vrd_mode = VRD_HIGH;
      // The second pass runs reg_clk at 2.93 ns: a 4-cycle reset then ends while the command is still
      // waiting for its slot, which is the case the core must not answer with the old result.
      for (int k = 0; k < 48; k++) begin
        if (k == 24)
          set_reg_period(2.93);
        bank = int'(rules2[k % rules2.size()].way);
        addr = rules2[k % rules2.size()].addr;
        offset = (k % 24 < 16) ? 1.0 + 3.3 * real'(k % 24) : 60.0 + 30.0 * real'(k % 24 - 16);
        offset = offset * reg_period / reg_nominal;
        marker = 32'hD0D0_0000 | 32'(k);
        done_cmd = 0;
        done_pkt = 0;
        done_byte = 0;
        fork
          begin
            reg_access(1'b1, A_CMD, cmd_word(OP_CNT_READ, 1'b0, 2'(bank), addr), got, done_cmd);
            if (done_cmd)
              reg_access(1'b0, A_CNT_PKT, '0, pkt, done_pkt);
            if (done_pkt)
              reg_access(1'b0, A_CNT_BYTE, '0, bytes, done_byte);
          end
          begin
            @(negedge vif.reg_clk);
            #(offset);
            vif.reg_rst_n = 1'b0;
            reg_cycles((k % 5 == 4) ? 5 : 4);
            if (k % 4 == 1) begin
              // A request raised during the reset is ignored
              vif.reg_req = 1'b1;
              vif.reg_we = 1'b1;
              vif.reg_addr = A_DATA + 16'h0004;
              vif.reg_wdata = 32'hBAD0_0000 | 32'(k);
              reg_cycles(1);
              vif.reg_req = 1'b0;
              reg_cycles(1);
            end
            @(negedge vif.reg_clk);
            vif.reg_rst_n = 1'b1;
            // DR-5: the next access starts in the first cycle after the reset and gets its own result
            case (k % 3)
              0: begin
                reg_access(1'b1, A_DATA, marker, got, done, 1);
                reg_check(A_DATA, "write in the first cycle after reg_rst_n");
              end
              1: begin
                reg_access(1'b0, A_ID, '0, got, done, 1);
                if (got != ID_VALUE)
                  fail($sformatf("DR-5: ID read in the first cycle after reg_rst_n returned %08h", got));
              end
              default: begin
                reg_access(1'b1, A_DEFLABEL + 16'(4 * (k % 16)), {20'd0, 12'(marker)}, got, done, 1);
                reg_check(A_DEFLABEL + 16'(4 * (k % 16)), "write in the first cycle after reg_rst_n");
              end
            endcase
            if (!done)
              fail("access in the first cycle after reg_rst_n not completed");
          end
        join
        reg_check(A_DATA + 16'h0004, "DATA1 after a request during reg_rst_n");
        if (done_cmd && !done_byte) begin
          // The command finished before the reset: its counts are still held
          reg_read(A_CNT_PKT, pkt);
          reg_read(A_CNT_BYTE, bytes);
          done_byte = 1;
        end
        if (done_byte)
          counter_resolve(1, pkt[24:0], bytes, result);
        check_irq("after reg_rst_n");
        counter_check(bank, addr);
      end
      set_reg_period(reg_nominal);

      // R2-1: read and clear cut by reg_rst_n while the core may still be performing it, traffic at full rate.
      // The target must be cleared once or not at all, and every other counter must keep its own counts.
      for (int k = 0; k < 12; k++) begin
        bank = -1;
        for (int j = 0; j < rules2.size() && bank < 0; j++) begin
          int status;
          logic [56:0] d;
          d = secded_decode(sb.counter[rules2[(k + j) % rules2.size()].way][rules2[(k + j) % rules2.size()].addr], status);
          if (d[24:0] != 0 && status == 0) begin
            bank = int'(rules2[(k + j) % rules2.size()].way);
            addr = rules2[(k + j) % rules2.size()].addr;
          end
        end
        if (bank < 0) begin
          fail("bench: no counter with hits for read and clear under reg_rst_n");
          break;
        end
        src_mode = SRC_RANDOM;
        idle_percent = 0;
        vrd_mode = VRD_HIGH;
        core_cycles(100);
        offset = 4.0 + 8.5 * real'(k);
        done_cmd = 0;
        done_pkt = 0;
        done_byte = 0;
        fork
          begin
            reg_access(1'b1, A_CMD, cmd_word(OP_CNT_CLEAR, 1'b0, 2'(bank), addr), got, done_cmd);
            if (done_cmd)
              reg_access(1'b0, A_CNT_PKT, '0, pkt, done_pkt);
            if (done_pkt)
              reg_access(1'b0, A_CNT_BYTE, '0, bytes, done_byte);
          end
          begin
            @(negedge vif.reg_clk);
            #(offset);
            vif.reg_rst_n = 1'b0;
            reg_cycles((k % 2 == 1) ? 5 : 4);
            @(negedge vif.reg_clk);
            vif.reg_rst_n = 1'b1;
            reg_access(1'b0, A_ID, '0, got, done, 1);
            if (!done || got != ID_VALUE)
              fail($sformatf("R2-1: ID read after reg_rst_n during read and clear returned %08h", got));
          end
        join
        if (done_cmd && !done_byte) begin
          reg_read(A_CNT_PKT, pkt);
          reg_read(A_CNT_BYTE, bytes);
          done_byte = 1;
        end
        if (done_cmd) begin
          counter_resolve(1, pkt[24:0], bytes, result);
          drain();
        end else begin
          settle_cut_clear(k);
        end
        check_counters(16, 0);
      end
      rule_check(0, 0, 8'h00);
      rule_check(1, 0, 8'h00);
      note($sformatf("R2-1: %0d of 12 read-and-clear commands cut by reg_rst_n", cut_clears));

      reg_check(A_DEFACTION + 16'h0008, "configuration across reg_rst_n");
      drain();
      check_counters(16, 2);
    endtask

    // After a read and clear cut by reg_rst_n and a drain, the final count alone (not performed) or the final count
    // plus the counts the core left in CNT_PKT and CNT_BYTE (performed once) must equal every hit of the counter.
    int cut_clears = 0;
    task settle_cut_clear(input int trial);
      logic [31:0] pkt;
      logic [31:0] bytes;
      logic [31:0] final_pkt;
      logic [31:0] final_bytes;
      logic [56:0] hits;
      int status;
      int b;
      int a;
      cut_clears++;
      core_cycles(200);
      drain();
      b = int'(sb.clear_bank);
      a = int'(sb.clear_addr);
      hits = secded_decode(sb.counter[b][a], status);
      reg_read(A_CNT_PKT, pkt);
      reg_read(A_CNT_BYTE, bytes);

      // Plain counter read kept out of the model, which holds every hit and no clear
      sb.model_hold = 1;
      reg_write(A_CMD, cmd_word(OP_CNT_READ, 1'b0, 2'(b), 8'(a)));
      sb.model_hold = 0;
      reg_read(A_CNT_PKT, final_pkt);
      reg_read(A_CNT_BYTE, final_bytes);
      if (!(final_pkt[24:0] == hits[24:0] && final_bytes == hits[56:25]) &&
          !(final_pkt[24:0] + pkt[24:0] == hits[24:0] && final_bytes + bytes == hits[56:25] && pkt[24:0] != 0))
        fail($sformatf("R2-1: read and clear of bank %0d address %02h cut by reg_rst_n (trial %0d): final %0d/%0d, held %0d/%0d, hits %0d/%0d",
                       b, a, trial, final_pkt[24:0], final_bytes, pkt[24:0], bytes, hits[24:0], hits[56:25]));
      sb.counter[b][a] = secded_encode({final_bytes, final_pkt[24:0]});
      sb.cnt_pkt_m = final_pkt[24:0];
      sb.cnt_byte_m = final_bytes;
      sb.cnt_known = 1;
    endtask

    // RUN: errors
    // Rule parity errors by raw writes, counter single and double errors, raw write then hit, IRQ clear against set (DR-6)
    task send_and_wait(input logic [255:0] m, input logic [13:0] len);
      src_mode = SRC_QUEUE;
      push_header(m, len);
      wait_queue_empty();
      drain();
    endtask

    logic irq_drop_seen = 1'b0;
    bit irq_watch = 0;

    task run_errors();
      logic [255:0] m1;
      logic [255:0] m2;
      logic [255:0] m3;
      logic [255:0] ms;
      logic [103:0] k1;
      logic [91:0] k2;
      logic [127:0] word;
      logic [63:0] raw;
      logic [7:0] a;
      logic [56:0] result;
      longint s2_accept;
      int cnt_bank;
      logic [7:0] cnt_addr;
      int provable;
      watchdog_ns = 300000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      program_profiles();
      program_defaults(4);
      set_reg_period(reg_nominal);
      vrd_mode = VRD_HIGH;
      irq_must_be_known = 1;

      // Stage-1 parity, interrupt disabled: never hits, logged with way and address
      m1 = random_meta();
      k1 = m1[103:0];
      a = sb.addr1(2, k1);
      word = rule1_word(1'b1, k1, 4'd0, 6'd20, 12'h1C1);
      rule_write(0, 2, a, word ^ BAD_PARITY, 1);
      rule_check(0, 2, a);
      send_and_wait(m1, 14'd100);
      check_irq("stage-1 parity error, interrupt disabled");
      reg_write(A_IRQ_EN, 32'h1);
      check_irq("stage-1 parity error, interrupt enabled");

      // A later error keeps the first log
      m2 = random_meta();
      rule_write(0, 3, sb.addr1(3, m2[103:0]), rule1_word(1'b1, m2[103:0], 4'd0, 6'd3, 12'h2C2) ^ BAD_RESULT, 1);
      send_and_wait(m2, 14'd100);
      check_irq("second stage-1 parity error");

      // Errors in ways 1 and 3 on one lookup log way 1
      reg_write(A_IRQ_STAT, 32'h1);
      check_irq("stage-1 parity cleared");
      m3 = random_meta();
      rule_write(0, 1, sb.addr1(1, m3[103:0]), rule1_word(1'b1, m3[103:0], 4'd0, 6'd3, 12'h3C3) ^ BAD_PARITY, 1);
      rule_write(0, 3, sb.addr1(3, m3[103:0]), rule1_word(1'b1, m3[103:0], 4'd0, 6'd9, 12'h3C4) ^ BAD_PARITY, 1);
      send_and_wait(m3, 14'd100);
      check_irq("stage-1 parity errors in two ways");

      // Repaired words hit again
      rule_write(0, 2, a, word);
      rule_write(0, 1, sb.addr1(1, m3[103:0]), rule1_word(1'b1, m3[103:0], 4'd0, 6'd3, 12'h3C3));
      rule_write(0, 3, sb.addr1(3, m3[103:0]), rule1_word(1'b0, m3[103:0], 4'd0, 6'd9, 12'h3C4));
      rule_write(0, 3, sb.addr1(3, m2[103:0]), '0);
      reg_write(A_IRQ_STAT, 32'hF);
      send_and_wait(m1, 14'd100);
      send_and_wait(m3, 14'd100);
      check_irq("stage-1 words repaired");

      // Stage-2 parity, lowest way logged
      reg_write(A_IRQ_EN, 32'h2);
      k2 = sb.key2_of(m1);
      rule_write(1, 2, sb.addr2(2, k2), rule2_word(1'b1, k2, 4'd0, 6'd30, 24'h00_2C2C) ^ BAD_PARITY, 1);
      rule_write(1, 0, sb.addr2(0, k2), rule2_word(1'b1, k2, 4'd0, 6'd31, 24'h00_2C2D) ^ BAD_RESULT, 1);
      rule_check(1, 0, sb.addr2(0, k2));
      send_and_wait(m1, 14'd200);
      check_irq("stage-2 parity errors in ways 0 and 2");
      rule_write(1, 0, sb.addr2(0, k2), rule2_word(1'b1, k2, 4'd0, 6'd31, 24'h00_2C2D));
      reg_write(A_IRQ_STAT, 32'h2);
      send_and_wait(m1, 14'd200);
      check_irq("stage-2 way 0 repaired, way 2 still bad");
      rule_write(1, 2, sb.addr2(2, k2), rule2_word(1'b1, k2, 4'd0, 6'd30, 24'h00_2C2C));
      rule_write(1, 0, sb.addr2(0, k2), '0);
      reg_write(A_IRQ_STAT, 32'h2);

      // Counter single errors in check, data and overall parity positions: corrected, logged, written back
      reg_write(A_IRQ_EN, 32'hC);
      foreach (ERROR_POSITIONS[i]) begin
        raw = secded_encode(counts(25'd100 + 25'(i), 32'd6400)) ^ (64'd1 << ERROR_POSITIONS[i]);
        counter_raw(1, 8'h33, raw);
        check_irq($sformatf("raw counter word with bit %0d flipped", ERROR_POSITIONS[i]));
        counter_check(1, 8'h33);
        reg_write(A_IRQ_STAT, 32'hC);
        counter_check(1, 8'h33);
        check_irq("corrected counter word written back");
      end

      // Every position of the code word flipped alone, each in its own counter, is corrected on read.
      // The register port runs fast here, because the sweep is all register traffic.
      set_reg_period(reg_setup);
      for (int position = 0; position < 64; position++) begin
        raw = secded_encode(counts(25'(position * 160_001), 32'(position) * 32'h0204_0811)) ^ (64'd1 << position);
        counter_raw(0, 8'(position), raw);
        counter_check(0, 8'(position));
      end
      set_reg_period(reg_nominal);
      check_irq("single errors in every position");
      reg_write(A_IRQ_STAT, 32'hC);

      // Double errors restart the count
      raw = secded_encode(counts(25'd77, 32'd7700)) ^ 64'h0000_0100_0000_0008;
      counter_raw(0, 8'h44, raw);
      check_irq("raw counter word with a double error");
      counter_check(0, 8'h44);
      reg_write(A_IRQ_STAT, 32'hC);

      // Hit on a stored word with a single error, far from the write
      k2 = sb.key2_of(m1);
      cnt_bank = 2;
      cnt_addr = sb.addr2(2, k2);
      counter_raw(cnt_bank, cnt_addr, secded_encode(counts(25'd50, 32'd5000)) ^ 64'h0000_0000_0800_0000);
      reg_write(A_IRQ_STAT, 32'hC);
      send_and_wait(m1, 14'd321);
      check_irq("hit on a counter word with a single error");
      counter_check(cnt_bank, cnt_addr);
      reg_write(A_IRQ_STAT, 32'hC);

      // Raw write with a single error, then hits from two cycles after its slot on
      repeat_hdr = header_for(m1, 14'd1500);
      src_mode = SRC_REPEAT;
      core_cycles(40);
      counter_raw(cnt_bank, cnt_addr, secded_encode(counts(25'd1000, 32'd90000)) ^ 64'h0400_0000_0000_0000);
      core_cycles(30);
      drain();
      check_irq("raw counter write with a single error followed by hits");
      counter_cmd(OP_CNT_READ, cnt_bank, cnt_addr, result);
      if (result[24:0] <= 25'd1000)
        fail("no hit followed the raw counter write");
      reg_write(A_IRQ_STAT, 32'hC);

      // Same with a double error: the hits count from zero
      src_mode = SRC_REPEAT;
      core_cycles(40);
      counter_raw(cnt_bank, cnt_addr, secded_encode(counts(25'd1000, 32'd90000)) ^ 64'h0000_0000_0000_0006);
      core_cycles(30);
      drain();
      check_irq("raw counter write with a double error followed by hits");
      counter_cmd(OP_CNT_READ, cnt_bank, cnt_addr, result);
      if (result[24:0] == 25'd0 || result[24:0] >= 25'd1000)
        fail("hits after a double-error raw write did not count from zero");
      reg_write(A_IRQ_STAT, 32'hF);

      // R2-3: raw write of zero counts with one packet-count bit flipped, then a single hit on the same counter
      // in the issue cycle after its slot, which takes the decoded counts through the bypass. Filler headers
      // that count nothing keep the rate full before and after it, so the slot is the forced skip.
      reg_write(A_IRQ_EN, 32'hC);
      foreach (R2_3_POSITIONS[i]) begin
        logic [31:0] got;
        logic [31:0] bytes;
        logic [13:0] len;
        result_t filler;
        do begin
          ms = random_meta();
          filler = sb.lookup(ms, 0);
        end while (filler.s2_hit);
        len = 14'(200 + 37 * i);
        reg_write(A_IRQ_STAT, 32'hC);
        repeat_hdr = header_for(ms, 14'd77);
        after_skip_hdr = header_for(m1, len);
        after_skip_armed = 1;
        after_skip_edge = 0;
        after_skip_accept = 0;
        src_mode = SRC_REPEAT;
        core_cycles(40);
        counter_raw(cnt_bank, cnt_addr, 64'd1 << R2_3_POSITIONS[i]);
        core_cycles(30);
        drain();
        if (after_skip_armed) begin
          after_skip_armed = 0;
          fail("R2-3: no issue cycle skipped for the raw counter write");
        end else if (after_skip_accept != after_skip_edge + 2) begin
          fail($sformatf("R2-3: hit accepted %0d cycles after the raw write's slot, expected 2", after_skip_accept - after_skip_edge));
        end
        check_irq($sformatf("R2-3: raw zero counts with bit %0d flipped, hit two cycles later", R2_3_POSITIONS[i]));
        reg_read(A_IRQ_STAT, got);
        if (!got[IRQ_CORR] || got[IRQ_DOUBLE])
          fail($sformatf("R2-3: IRQ_STAT %08h after raw zero counts with bit %0d flipped", got, R2_3_POSITIONS[i]));
        reg_read(A_CNT_LOG, got);
        if (got != {22'd0, 2'(cnt_bank), cnt_addr})
          fail($sformatf("R2-3: CNT_LOG %08h after raw zero counts with bit %0d flipped", got, R2_3_POSITIONS[i]));
        counter_cmd(OP_CNT_READ, cnt_bank, cnt_addr, result);
        reg_read(A_CNT_PKT, got);
        reg_read(A_CNT_BYTE, bytes);
        if (got != 32'd1 || bytes != 32'(len))
          fail($sformatf("R2-3: counter read %0d packets %0d bytes after raw zero counts with bit %0d flipped and one hit of %0d bytes",
                         got, bytes, R2_3_POSITIONS[i], len));
      end
      reg_write(A_IRQ_STAT, 32'hF);

      // DR-6: clearing one enabled status bit while another sets; reg_irq must stay high
      // while either is set, and no set may be lost
      ms = random_meta();
      rule_write(0, 0, sb.addr1(0, ms[103:0]), rule1_word(1'b1, ms[103:0], 4'd0, 6'd1, 12'h0D6) ^ BAD_PARITY, 1);
      m2 = m1;
      k2 = sb.key2_of(m2);
      rule_write(1, 1, sb.addr2(1, k2), rule2_word(1'b1, k2, 4'd0, 6'd1, 24'h00_0D66) ^ BAD_PARITY, 1);
      reg_write(A_IRQ_EN, 32'h3);
      provable = 0;
      // The header that sets the second bit moves one cycle per trial across the clear, so one trial
      // lands the set in the clear's own cycle whatever the design's internal delays are.
      for (int k = 0; k < 40; k++) begin
        reg_write(A_IRQ_STAT, 32'hF);
        send_and_wait(ms, 14'd64);
        reg_cycles(6);
        if (!vif.reg_irq)
          fail("reg_irq low with stage-1 parity set and enabled");
        irq_drop_seen = 1'b0;
        irq_watch = 1;
        s2_accept = 0;
        fork
          begin
            core_cycles(20);
            reg_write(A_IRQ_STAT, 32'h1);
          end
          begin
            core_cycles(k);
            src_mode = SRC_QUEUE;
            push_header(m2, 14'd64);
            while (sb.exp_q.size() == 0)
              @(negedge vif.core_clk);
            s2_accept = longint'(sb.exp_q[0].accept_edge);
            drain();
          end
        join
        reg_cycles(6);
        irq_watch = 0;
        // The clear cannot act before the request is synchronized; the new bit is set by E12 of its header.
        if (s2_accept + 14 < sb.last_t0 + 2) begin
          provable++;
          if (irq_drop_seen)
            fail($sformatf("DR-6: reg_irq dropped though stage-2 parity was set before stage-1 parity was cleared (trial %0d)",
                           k));
        end
        check_irq($sformatf("clear of one status bit against a set of another, trial %0d", k));
      end
      note($sformatf("DR-6: %0d of 40 trials with the new bit surely set first", provable));
      require(provable > 2, "status set before the clear of another");
      require(sb.cov_count_single > 5 && sb.cov_count_double > 1, "counter single and double errors");
    endtask

    // RUN: bypass
    // Counter bypass: hits on one rule 2, 4 and 6 cycles apart, neighbours in the same bank and at the same address,
    // read-and-clear back to back with hits (DR-10), saturation through raw writes
    function logic [255:0] meta_for_counter(input logic [255:0] base, input int bank, input int want_addr,
                                            input int avoid_addr);
      logic [255:0] m;
      logic [91:0] k2;
      logic [7:0] a;
      for (int t = 0; t < 20000; t++) begin
        m = base;
        m[255:144] = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
        k2 = sb.key2_of(m);
        a = sb.addr2(bank, k2);
        if (want_addr >= 0 && int'(a) != want_addr)
          continue;
        if (int'(a) == avoid_addr)
          continue;
        if (sb.table2[bank][a][126])
          continue;
        return m;
      end
      fail("bench: no header found for the counter address");
      return base;
    endfunction

    task place_exact2(input logic [255:0] m, input int bank, input logic [23:0] action);
      logic [91:0] k2;
      k2 = sb.key2_of(m);
      rule_write(1, bank, sb.addr2(bank, k2), rule2_word(1'b1, k2, 4'd0, 6'd40, action));
    endtask

    task run_bypass();
      logic [255:0] base;
      logic [255:0] h0;
      logic [255:0] h1;
      logic [255:0] h2;
      logic [91:0] k2;
      int b0;
      logic [7:0] a0;
      logic [56:0] result;
      logic [24:0] returned_pkt;
      logic [31:0] returned_byte;
      int sent;
      int lens_sum;
      int hits_before;
      bit ok;
      watchdog_ns = 200000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      program_profiles();
      program_defaults(4);
      base = random_meta();
      add_rule1(base[103:0], 0, 10, 12'h2A5, 8'b11_10_01_00, ok);

      // H0 and H1 share bank 1 at different addresses; H2 sits in bank 3 at H0's address
      b0 = 1;
      h0 = meta_for_counter(base, b0, -1, -1);
      k2 = sb.key2_of(h0);
      a0 = sb.addr2(b0, k2);
      place_exact2(h0, b0, 24'h00_A000);
      h1 = meta_for_counter(base, b0, -1, int'(a0));
      place_exact2(h1, b0, 24'h00_A001);
      h2 = meta_for_counter(base, 3, int'(a0), -1);
      place_exact2(h2, 3, 24'h00_A002);
      set_reg_period(reg_nominal);
      vrd_mode = VRD_HIGH;

      // Hits 2, 4 and 6 cycles apart, and interleaved with the neighbours
      src_mode = SRC_QUEUE;
      for (int i = 0; i < 24; i++)
        push_header(h0, random_len());
      for (int i = 0; i < 24; i++) begin
        push_header(h0, random_len());
        push_idle(1);
      end
      for (int i = 0; i < 24; i++) begin
        push_header(h0, random_len());
        push_idle(2);
      end
      for (int i = 0; i < 24; i++) begin
        push_header(h0, random_len());
        push_header((i % 2) ? h1 : h2, random_len());
      end
      for (int i = 0; i < 24; i++) begin
        push_header(h0, random_len());
        push_idle(i % 3);
        push_header(h2, random_len());
        push_header(h1, random_len());
      end
      wait_queue_empty();
      drain();
      counter_check(b0, a0);
      counter_check(b0, sb.addr2(b0, sb.key2_of(h1)));
      counter_check(3, a0);
      require(sb.cov_gap[1] > 20 && sb.cov_gap[2] > 20 && sb.cov_gap[3] > 20, "hits on one counter 2, 4 and 6 cycles apart");

      // DR-10: read-and-clear back to back on a rule hit every 2 cycles, then every 4 cycles
      returned_pkt = '0;
      returned_byte = '0;
      counter_cmd(OP_CNT_CLEAR, b0, a0, result);
      repeat_hdr = header_for(h0, 14'd777);
      sent = sb.accepted_total;
      src_mode = SRC_REPEAT;
      for (int i = 0; i < 6; i++) begin
        counter_cmd(OP_CNT_CLEAR, b0, a0, result);
        returned_pkt += result[24:0];
        returned_byte += result[56:25];
      end
      src_mode = SRC_QUEUE;
      for (int i = 0; i < 400; i++) begin
        push_header(h0, 14'd777);
        push_idle(1);
      end
      for (int i = 0; i < 6; i++) begin
        counter_cmd((i % 2) ? OP_CNT_READ : OP_CNT_CLEAR, b0, a0, result);
        if (i % 2 == 0) begin
          returned_pkt += result[24:0];
          returned_byte += result[56:25];
        end
      end
      wait_queue_empty();
      drain();
      sent = sb.accepted_total - sent;
      counter_cmd(OP_CNT_CLEAR, b0, a0, result);
      returned_pkt += result[24:0];
      returned_byte += result[56:25];
      if (int'(returned_pkt) != sent || returned_byte != 32'(sent * 777))
        fail($sformatf("DR-10: read-and-clear returned %0d packets %0d bytes in all for %0d hits of 777 bytes",
                       returned_pkt, returned_byte, sent));

      // Read-and-clear and read four cycles after a hit on the same counter, with a hit on another counter
      // of the same bank, or at the same address of another bank, two cycles before the command. The
      // command takes the free issue cycle of each group of three.
      returned_pkt = '0;
      returned_byte = '0;
      counter_cmd(OP_CNT_CLEAR, b0, a0, result);
      src_mode = SRC_QUEUE;
      for (int i = 0; i < 600; i++) begin
        push_header(h0, 14'd555);
        push_header((i % 2) ? h1 : h2, 14'd99);
        push_idle(1);
      end
      for (int i = 0; i < 6; i++) begin
        counter_cmd((i % 3 == 2) ? OP_CNT_READ : OP_CNT_CLEAR, b0, a0, result);
        if (i % 3 != 2) begin
          returned_pkt += result[24:0];
          returned_byte += result[56:25];
        end
      end
      if (src_q.size() == 0)
        fail("bench: traffic for the read-and-clear after a neighbour's hit ran out before the commands");
      wait_queue_empty();
      drain();
      counter_cmd(OP_CNT_CLEAR, b0, a0, result);
      returned_pkt += result[24:0];
      returned_byte += result[56:25];
      if (int'(returned_pkt) != 600 || returned_byte != 32'(600 * 555))
        fail($sformatf("read-and-clear between neighbours' hits returned %0d packets %0d bytes in all for 600 hits of 555 bytes",
                       returned_pkt, returned_byte));

      // Saturation of each count alone and of both, from raw writes
      counter_raw(b0, a0, secded_encode(counts(PKT_MAX - 25'd2, 32'd1000)));
      send_and_wait(h0, 14'd100);
      send_and_wait(h0, 14'd100);
      send_and_wait(h0, 14'd100);
      counter_check(b0, a0);
      counter_raw(b0, a0, secded_encode(counts(25'd10, BYTE_MAX - 32'd20000)));
      send_and_wait(h0, 14'h3FFF);
      send_and_wait(h0, 14'h3FFF);
      counter_check(b0, a0);
      counter_raw(b0, a0, secded_encode(counts(PKT_MAX, BYTE_MAX)));
      send_and_wait(h0, 14'd1);
      counter_check(b0, a0);

      // Near-saturated raw write under hits 2 cycles apart: saturation through the bypass
      repeat_hdr = header_for(h0, 14'd9000);
      src_mode = SRC_REPEAT;
      core_cycles(30);
      counter_raw(b0, a0, secded_encode(counts(PKT_MAX - 25'd3, BYTE_MAX - 32'd30000)));
      core_cycles(20);
      drain();
      counter_cmd(OP_CNT_READ, b0, a0, result);
      if (result != counts(PKT_MAX, BYTE_MAX))
        fail($sformatf("counts %0d/%0d after hits on a nearly full counter, expected both saturated", result[24:0],
                       result[56:25]));

      // Carries across the full width of both counts, and saturation, on every source of the count that a
      // hit increments: the word read (hits 10 cycles apart), the result of the hit two cycles ahead, and
      // the one four cycles ahead, alone or with a hit on another counter of the same bank or at the same
      // address of another bank between them
      for (int start = 0; start < 2; start++)
        for (int path = 0; path < 5; path++) begin
          if (start == 0)
            counter_raw(b0, a0, secded_encode(counts(25'h0FF_FFFE, 32'h8000_0000 - 32'd2000)));
          else
            counter_raw(b0, a0, secded_encode(counts(PKT_MAX - 25'd1, BYTE_MAX - 32'd1500)));
          src_mode = SRC_QUEUE;
          push_header(h0, 14'd1000);
          case (path)
            0: push_idle(4);
            1: ;
            2: push_idle(1);
            3: push_header(h1, 14'd1000);
            default: push_header(h2, 14'd1000);
          endcase
          push_header(h0, 14'd1000);
          wait_queue_empty();
          drain();
          counter_cmd(OP_CNT_READ, b0, a0, result);
          if (start == 0 && result != counts(25'h100_0000, 32'h8000_0000))
            fail($sformatf("counts %06h/%08h after two hits across the carry boundary (path %0d), expected 1000000/80000000",
                           result[24:0], result[56:25], path));
          if (start == 1 && result != counts(PKT_MAX, BYTE_MAX))
            fail($sformatf("counts %06h/%08h after two hits into saturation (path %0d), expected both saturated",
                           result[24:0], result[56:25], path));
        end

      // Read without clear back to back under hits
      src_mode = SRC_REPEAT;
      repeat_hdr = header_for(h1, 14'd64);
      for (int i = 0; i < 4; i++)
        counter_check(b0, sb.addr2(b0, sb.key2_of(h1)));
      drain();
      counter_check(b0, sb.addr2(b0, sb.key2_of(h1)));
      check_irq("after counter traffic");
    endtask

    // RUN: mixed
    // Mixed exact and wildcard rules with a hash mask per way in both stages (DR-2), profile indexes at and above
    // PROFILES, equal priorities, defaults per egress port and per class
    task put_rule1(input int w, input logic [103:0] key, input int profile, input int priority_level,
                   input logic [11:0] label, input bit listed);
      logic [7:0] a;
      rule_t r;
      a = sb.addr1(w, key);
      if (sb.table1[w][a][126])
        return;
      rule_write(0, w, a, rule1_word(1'b1, key, 4'(profile), 6'(priority_level), label));
      if (listed) begin
        r = '0;
        r.key = key;
        r.profile = 4'(profile);
        r.priority_level = 6'(priority_level);
        r.result = {12'd0, label};
        r.way = 2'(w);
        r.addr = a;
        rules1.push_back(r);
      end
    endtask

    task put_rule2(input int w, input logic [91:0] key, input int profile, input int priority_level,
                   input logic [23:0] action, input bit listed);
      logic [7:0] a;
      rule_t r;
      a = sb.addr2(w, key);
      if (sb.table2[w][a][126])
        return;
      rule_write(1, w, a, rule2_word(1'b1, key, 4'(profile), 6'(priority_level), action));
      if (listed) begin
        r = '0;
        r.key = {12'd0, key};
        r.profile = 4'(profile);
        r.priority_level = 6'(priority_level);
        r.result = action;
        r.way = 2'(w);
        r.addr = a;
        rules2.push_back(r);
      end
    endtask

    task run_mixed();
      bit placed;
      logic [255:0] m;
      logic [103:0] k1;
      logic [91:0] k2;
      logic [11:0] label;
      watchdog_ns = 250000.0;
      power_up();
      wait_init();
      set_reg_period(reg_setup);
      program_profiles();
      program_defaults(16);
      add_random_rules(24, 24);

      // Byte selects of every class, read with arbitrary write data on the bus and then read again
      for (int c = 0; c < 16; c++) begin
        reg_check(A_SEL + 16'(8 * c), "class select");
        reg_check(A_SEL + 16'(8 * c + 4), "class select");
        reg_check(A_DEFACTION + 16'(4 * c), "class default");
      end
      reg_check(A_SEL + 16'h0080, "past the class table");
      for (int c = 0; c < 16; c++) begin
        reg_check(A_SEL + 16'(8 * c), "class select read again");
        reg_check(A_SEL + 16'(8 * c + 4), "class select read again");
      end

      // One lookup per class through an exact rule in each stage, so the stage-2 key of every class
      // depends on all ten of its byte selects
      for (int c = 0; c < 16; c++) begin
        int w1;
        int w2;
        placed = 0;
        for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
          m = random_meta();
          k1 = m[103:0];
          w1 = -1;
          for (int w = 3; w >= 0; w--)
            if (!sb.table1[w][sb.addr1(w, k1)][126])
              w1 = w;
          if (w1 < 0)
            continue;
          label = {4'(c), 8'($urandom())};
          put_rule1(w1, k1, 0, 63, label, 0);
          k2 = sb.key2_of(m);
          w2 = -1;
          for (int w = 3; w >= 0; w--)
            if (!sb.table2[w][sb.addr2(w, k2)][126])
              w2 = w;
          if (w2 < 0)
            continue;
          put_rule2(w2, k2, 0, 63, new_action(), 0);
          push_header(m, random_len());
          placed = 1;
        end
        if (!placed)
          fail($sformatf("bench: no free slots for the lookup of class %0d", c));
      end

      // Equal priorities across ways: an exact rule in way 0 or 1 against wildcard rules in ways 2 and 3.
      // Sets 0 and 1 tie, set 2 gives way 3 the higher priority and set 3 gives it to way 2, so every way wins.
      for (int i = 0; i < 4; i++) begin
        placed = 0;
        for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
          m = random_meta();
          k1 = m[103:0];
          if (sb.table1[i % 2][sb.addr1(i % 2, k1)][126] || sb.table1[3][sb.addr1(3, k1)][126] ||
              sb.table1[2][sb.addr1(2, k1)][126])
            continue;
          // A fresh label per try, because way 2 of stage 2 hashes the label alone
          label = 12'($urandom());
          put_rule1(i % 2, k1, 0, 33, label, 1);
          put_rule1(3, k1 & sb.pmask1[0][3], 3, (i == 2) ? 34 : 33, label ^ 12'h0F0, 1);
          put_rule1(2, k1 & sb.pmask1[0][2], 2, (i == 3) ? 35 : 33, label ^ 12'h00F, 1);
          k2 = sb.key2_of(m);
          if (sb.table2[i % 2][sb.addr2(i % 2, k2)][126] || sb.table2[3][sb.addr2(3, k2)][126] ||
              sb.table2[2][sb.addr2(2, k2)][126])
            continue;
          put_rule2(i % 2, k2, 0, 44, new_action(), 1);
          put_rule2(3, k2 & sb.pmask2[0][3], 3, (i == 2) ? 45 : 44, new_action(), 1);
          put_rule2(2, k2 & sb.pmask2[0][2], 2, (i == 3) ? 46 : 44, new_action(), 1);
          push_header(m, random_len());
          placed = 1;
        end
        if (!placed)
          fail("bench: no free slots for a set of equal-priority rules");
      end

      // Profile indexes at and above PROFILES never hit, even with the key equal. The indexes spread
      // from PROFILES to 15, so a decode of the low index bits alone would make one of them hit.
      for (int i = 0; i < 8; i++) begin
        m = random_meta();
        k1 = m[103:0];
        put_rule1(i % 4, k1, PROFILES + (i * 5) % (16 - PROFILES), 63, 12'hEEE, 0);
        k2 = sb.key2_of(m);
        put_rule2(3 - i % 4, k2, PROFILES + (i * 5 + 2) % (16 - PROFILES), 63, 24'h7E_EEEE, 0);
        push_header(m, random_len());
      end
      set_reg_period(reg_nominal);
      note($sformatf("mixed: %0d stage-1 and %0d stage-2 rules", rules1.size(), rules2.size()));

      vrd_mode = VRD_RANDOM;
      vrd_high_percent = 95;
      src_mode = SRC_QUEUE;
      wait_queue_empty();
      idle_percent = 15;
      src_mode = SRC_RANDOM;
      core_cycles(5000);
      drain();
      check_counters(24, 4);
      check_irq("after the wildcard traffic");
      for (int w = 0; w < 4; w++) begin
        require(sb.cov_s1_hit[w] > 0, $sformatf("a stage-1 hit in way %0d", w));
        require(sb.cov_s2_hit[w] > 0, $sformatf("a stage-2 hit in way %0d", w));
      end
      require(sb.cov_s1_tie > 0 && sb.cov_s2_tie > 0, "equal priorities in both stages");
      require(sb.cov_s1_wild > 0 && sb.cov_s2_wild > 0, "wildcard rules winning in both stages");
      require(sb.cov_def_label > 0 && sb.cov_def_action > 0, "default label and default action");
      require(sb.cov_high_profile > 0, "a matching key under a profile index at or above PROFILES");
    endtask

    // RUN: regmap
    // ID, reset values, read and write masks, unmapped addresses, mask words above the key width, address bits 1:0
    logic [15:0] map_list [$];

    function void build_map_list();
      logic [15:0] extra [18] = '{16'h005C, 16'h0060, 16'h00FC, 16'h0180, 16'h01FC, 16'h0480, 16'h04FC, 16'h0580,
                                 16'h05FC, 16'h0600, 16'h0700, 16'h1000, 16'h2104, 16'h4400, 16'h8000, 16'h8100,
                                 16'hC504, 16'hFFFC};
      map_list.delete();
      for (int a = 0; a < 16'h0060; a += 4)
        map_list.push_back(16'(a));
      for (int a = 16'h0100; a < 16'h0180; a += 4)
        map_list.push_back(16'(a));
      for (int a = 16'h0200; a < 16'h0400; a += 4)
        map_list.push_back(16'(a));
      for (int a = 16'h0400; a < 16'h0480; a += 4)
        map_list.push_back(16'(a));
      for (int a = 16'h0500; a < 16'h0580; a += 4)
        map_list.push_back(16'(a));
      foreach (extra[i])
        map_list.push_back(extra[i]);
    endfunction

    task run_regmap();
      logic [31:0] got;
      bit done;
      watchdog_ns = 250000.0;
      build_map_list();
      power_up();

      // Reset values; the first read waits for initialization
      reg_check(A_STATUS, "first access after reset");
      check_profiles();
      foreach (map_list[i])
        reg_check(map_list[i], "reset value");
      if (vif.reg_irq)
        fail("reg_irq high after reset");

      // Write masks: all ones to every address but CMD, then a random pattern, then its complement
      foreach (map_list[i])
        if (map_list[i] != A_CMD)
          reg_write(map_list[i], 32'hFFFF_FFFF);
      foreach (map_list[i])
        reg_check(map_list[i], "after writing all ones");
      foreach (map_list[i])
        if (map_list[i] != A_CMD && map_list[i] != A_IRQ_STAT)
          reg_write(map_list[i], $urandom());
      foreach (map_list[i])
        reg_check(map_list[i], "after writing a random pattern");
      foreach (map_list[i])
        if (sb.is_config(map_list[i]) || map_list[i] == A_IRQ_EN || (map_list[i] >= A_DATA && map_list[i] < A_CMD)) begin
          void'(sb.reg_expect(map_list[i], got));
          reg_write(map_list[i], ~got);
          reg_check(map_list[i], "after writing the complement");
        end

      // Every address once more, so a read that stored its write data shows on the next read
      set_reg_period(reg_setup);
      foreach (map_list[i])
        reg_check(map_list[i], "read again after a read");
      set_reg_period(reg_nominal);

      // Address bits 1:0 are ignored
      reg_write(A_DEFLABEL + 16'h0007, 32'h0000_0ABC);
      reg_check(A_DEFLABEL + 16'h0004, "write with address bits 1:0 set");
      reg_access(1'b0, A_DEFLABEL + 16'h0006, '0, got, done);
      if (got != 32'h0000_0ABC)
        fail($sformatf("read with address bits 1:0 set returned %08h", got));
      reg_access(1'b0, A_ID + 16'h0003, '0, got, done);
      if (got != ID_VALUE)
        fail($sformatf("ID read at 0003 returned %08h", got));

      // Commands 6 and 7 are acknowledged with no effect; DR-8: initialized words read zero
      reg_write(A_CMD, cmd_word(3'd6, 1'b1, 2'd2, 8'h10));
      reg_write(A_CMD, cmd_word(3'd7, 1'b0, 2'd1, 8'h20));
      for (int i = 0; i < 4; i++) begin
        reg_check(A_DATA + 16'(4 * i), "after commands 6 and 7");
        reg_check(A_RDATA + 16'(4 * i), "after commands 6 and 7");
      end
      reg_check(A_CNT_PKT, "after commands 6 and 7");
      reg_check(A_CNT_BYTE, "after commands 6 and 7");
      for (int i = 0; i < 4; i++) begin
        rule_check(0, i, 8'($urandom()));
        rule_check(1, i, 8'($urandom()));
        counter_check(i, 8'($urandom()));
      end
      check_irq("register map");
    endtask

    // RUN: powerup
    // The macros start with arbitrary words (+ram_seed), so every entry that initialization leaves alone shows:
    // lookups that read every address of every way with all profile masks cleared, then every counter by command
    task run_powerup();
      logic [255:0] m;
      logic [91:0] k2;
      logic [7:0] a;
      result_t r;
      bit seen [2][4][256];
      int left;
      int sent;
      int ram_seed;
      logic [7:0] corners [6] = '{8'h00, 8'h01, 8'h02, 8'h80, 8'hFE, 8'hFF};
      watchdog_ns = 250000.0;
      if (!$value$plusargs("ram_seed=%d", ram_seed)) begin
        fail("the powerup run needs +ram_seed, or the macros may start clean");
        return;
      end
      power_up();
      wait_init();
      reg_write(A_IRQ_EN, 32'hF);
      check_irq("after initialization");

      // With every profile mask cleared, a valid word with good parity and a profile below PROFILES hits any key
      set_reg_period(reg_setup);
      for (int p = 0; p < PROFILES; p++)
        for (int i = 0; i < 4; i++) begin
          reg_write(A_PMASK1 + 16'(16 * p + 4 * i), 32'd0);
          reg_write(A_PMASK2 + 16'(16 * p + 4 * i), 32'd0);
        end
      program_defaults(16);

      // Headers kept only while they read an address not read before
      foreach (seen[s, w, i])
        seen[s][w][i] = 0;
      left = 2 * 4 * 256;
      sent = 0;
      for (int attempt = 0; attempt < 40000 && left > 0; attempt++) begin
        bit fresh;
        m = random_meta();
        r = sb.lookup(m, 0);
        fresh = 0;
        for (int w = 0; w < 4; w++) begin
          a = r.s1_addr[8 * w +: 8];
          if (!seen[0][w][a]) begin
            seen[0][w][a] = 1;
            left--;
            fresh = 1;
          end
          a = r.s2_addr_all[8 * w +: 8];
          if (!seen[1][w][a]) begin
            seen[1][w][a] = 1;
            left--;
            fresh = 1;
          end
        end
        if (fresh) begin
          push_header(m, random_len());
          sent++;
        end
      end
      if (left > 0)
        fail($sformatf("bench: %0d table entries left unread by the lookups", left));
      note($sformatf("powerup: %0d headers read all %0d table entries", sent, 2 * 4 * 256));
      vrd_mode = VRD_HIGH;
      src_mode = SRC_QUEUE;
      wait_queue_empty();
      drain();
      check_irq("after lookups of every table entry");

      // Counters read by command, which decodes the word and logs any error: every address once, in banks
      // taken in turn, and the ends and the middle of every bank with their counts read back
      for (int i = 0; i < 256; i++)
        counter_read_only(i % 4, 8'(i));
      for (int b = 0; b < 4; b++)
        foreach (corners[i])
          counter_check(b, corners[i]);
      reg_check(A_CNT_PKT, "after reading every counter");
      reg_check(A_CNT_BYTE, "after reading every counter");
      check_irq("after reading every counter");

      // Rule words at the ends and the middle of each macro, read back
      for (int stage = 0; stage < 2; stage++)
        for (int w = 0; w < 4; w++)
          foreach (corners[i])
            rule_check(stage, w, corners[i]);

      // A wildcard rule in each stage is found by the same kind of lookup, so the method sees a valid word
      m = random_meta();
      a = sb.addr1(2, m[103:0]);
      rule_write(0, 2, a, rule1_word(1'b1, {$urandom(), $urandom(), $urandom(), 8'($urandom())}, 4'd1, 6'd5, 12'h7A5));
      k2 = sb.key2_of(m);
      a = sb.addr2(1, k2);
      rule_write(1, 1, a, rule2_word(1'b1, {$urandom(), $urandom(), 28'($urandom())}, 4'd2, 6'd9, 24'h12_3456));
      set_reg_period(reg_nominal);
      send_and_wait(m, 14'd1234);
      counter_check(1, a);
      check_irq("after the wildcard rules");
      require(sb.cov_s1_hit[2] == 1 && sb.cov_s2_hit[1] == 1, "one stage-1 and one stage-2 hit on the wildcard rules");
      require(sb.cov_def_label == sent && sb.cov_def_action == sent, "defaults for every header of the sweep");
    endtask

    // DISPATCH
    function void read_plusargs();
      void'($value$plusargs("test=%s", test_name));
      bench_test = test_name;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("reg_period_ns=%f", reg_nominal));
      void'($value$plusargs("setup_reg_period_ns=%f", reg_setup));
      reg_period = reg_nominal;
      void'($urandom(seed));
    endfunction

    task run();
      case (test_name)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "regtraffic": run_regtraffic();
        "core_reset": run_core_reset();
        "reset_window": run_reset_window();
        "reg_reset": run_reg_reset();
        "errors": run_errors();
        "bypass": run_bypass();
        "mixed": run_mixed();
        "regmap": run_regmap();
        "powerup": run_powerup();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if (errors == 0 && sb.exp_q.size() != 0)
        fail($sformatf("%0d verdicts outstanding at the end", sb.exp_q.size()));
      print_coverage();
      note($sformatf("headers accepted %0d, verdicts %0d, register accesses %0d, forced issue skips %0d, core cycles %0d",
                     sb.accepted_total, sb.taken_total, sb.accesses, forced_skips, vif.edge_count));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
    endtask

    function new(virtual acl_tb_if bus);
      vif = bus;
      sb = new();
    endfunction
  endclass

endpackage
