`timescale 1ns/1ps

package acl_tb_scoreboard_pkg;
  import acl_tb_pkg::*;

  class acl_scoreboard;
    // MODEL STATE
    // Configuration has two views: 0 is committed, 1 has the write in flight applied.
    logic [103:0] hmask1 [2][4];
    logic [91:0] hmask2 [2][4];
    logic [103:0] pmask1 [2][16];
    logic [91:0] pmask2 [2][16];
    logic [11:0] deflabel [2][16];
    logic [23:0] defaction [2][16];
    logic [4:0] sel [2][16][10];
    logic [127:0] table1 [4][256];
    logic [127:0] table2 [4][256];
    logic [63:0] counter [4][256];

    bit pend_cfg = 0;
    bit pend_rule = 0;
    bit pend_stage = 0;
    logic [1:0] pend_way = '0;
    logic [7:0] pend_addr = '0;
    logic [127:0] pend_word = '0;

    logic [31:0] data_m [4];
    bit data_known [4];
    logic [31:0] rdata_m [4];
    bit rdata_known = 0;
    logic [24:0] cnt_pkt_m = '0;
    logic [31:0] cnt_byte_m = '0;
    bit cnt_known = 0;
    logic [3:0] irq_stat_m = '0;
    logic [3:0] irq_en_m = '0;
    logic [3:0] irq_unsure = '0;
    logic [31:0] s1_log_m = '0;
    logic [31:0] s2_log_m = '0;
    logic [31:0] cnt_log_m = '0;
    bit s1_log_unsure = 0;
    bit s2_log_unsure = 0;
    bit cnt_log_unsure = 0;

    // Coverage of what the lookups exercised
    int cov_s1_hit [4];
    int cov_s2_hit [4];
    int cov_s1_tie = 0;
    int cov_s2_tie = 0;
    int cov_s1_wild = 0;
    int cov_s2_wild = 0;
    int cov_def_label = 0;
    int cov_def_action = 0;
    int cov_high_profile = 0;
    int cov_count_single = 0;
    int cov_count_double = 0;
    int cov_two_candidates = 0;
    int cov_verdicts = 0;
    int cov_gap [4];                 // hits on one counter 2, 4 and 6 cycles apart
    longint last_hit [4][256];

    function void model_reset();
      for (int v = 0; v < 2; v++) begin
        for (int w = 0; w < 4; w++) begin
          hmask1[v][w] = '1;
          hmask2[v][w] = '1;
        end
        for (int p = 0; p < 16; p++) begin
          pmask1[v][p] = (p < PROFILES) ? '1 : '0;
          pmask2[v][p] = (p < PROFILES) ? '1 : '0;
        end
        for (int n = 0; n < 16; n++) begin
          deflabel[v][n] = '0;
          defaction[v][n] = '0;
          for (int j = 0; j < 10; j++)
            sel[v][n][j] = '0;
        end
      end
      for (int w = 0; w < 4; w++)
        for (int a = 0; a < 256; a++) begin
          table1[w][a] = '0;
          table2[w][a] = '0;
          counter[w][a] = '0;
        end
      pend_cfg = 0;
      pend_rule = 0;
      irq_stat_m = '0;
      irq_en_m = '0;
      irq_unsure = '0;
      s1_log_m = '0;
      s2_log_m = '0;
      cnt_log_m = '0;
      s1_log_unsure = 0;
      s2_log_unsure = 0;
      cnt_log_unsure = 0;
    endfunction

    function void cfg_copy_view();
      for (int w = 0; w < 4; w++) begin
        hmask1[1][w] = hmask1[0][w];
        hmask2[1][w] = hmask2[0][w];
      end
      for (int p = 0; p < 16; p++) begin
        pmask1[1][p] = pmask1[0][p];
        pmask2[1][p] = pmask2[0][p];
      end
      for (int n = 0; n < 16; n++) begin
        deflabel[1][n] = deflabel[0][n];
        defaction[1][n] = defaction[0][n];
        for (int j = 0; j < 10; j++)
          sel[1][n][j] = sel[0][n][j];
      end
    endfunction

    function bit is_config(input logic [15:0] a);
      return (a >= A_HMASK1 && a < A_HMASK1 + 16'h0080) ||
             (a >= A_PMASK1 && a < A_PMASK1 + 16'(16 * PROFILES)) ||
             (a >= A_PMASK2 && a < A_PMASK2 + 16'(16 * PROFILES)) ||
             (a >= A_DEFLABEL && a < A_DEFLABEL + 16'h0080) ||
             (a >= A_SEL && a < A_SEL + 16'h0080);
    endfunction

    function void cfg_write(input int v, input logic [15:0] addr, input logic [31:0] d);
      logic [15:0] a;
      int w;
      int i;
      a = {addr[15:2], 2'b00};
      i = int'(a[3:2]);
      if (a >= A_HMASK1 && a < A_HMASK2) begin
        w = int'((a - A_HMASK1) >> 4);
        hmask1[v][w] = set_mask_word(hmask1[v][w], i, d);
      end else if (a >= A_HMASK2 && a < A_HMASK2 + 16'h0040) begin
        w = int'((a - A_HMASK2) >> 4);
        hmask2[v][w] = set_mask_word({12'd0, hmask2[v][w]}, i, d) & {12'd0, {92{1'b1}}};
      end else if (a >= A_PMASK1 && a < A_PMASK1 + 16'(16 * PROFILES)) begin
        w = int'((a - A_PMASK1) >> 4);
        pmask1[v][w] = set_mask_word(pmask1[v][w], i, d);
      end else if (a >= A_PMASK2 && a < A_PMASK2 + 16'(16 * PROFILES)) begin
        w = int'((a - A_PMASK2) >> 4);
        pmask2[v][w] = set_mask_word({12'd0, pmask2[v][w]}, i, d) & {12'd0, {92{1'b1}}};
      end else if (a >= A_DEFLABEL && a < A_DEFACTION) begin
        deflabel[v][int'((a - A_DEFLABEL) >> 2)] = d[11:0];
      end else if (a >= A_DEFACTION && a < A_DEFACTION + 16'h0040) begin
        defaction[v][int'((a - A_DEFACTION) >> 2)] = d[23:0];
      end else if (a >= A_SEL && a < A_SEL + 16'h0080) begin
        w = int'((a - A_SEL) >> 3);
        if (a[2] == 1'b0) begin
          for (int j = 0; j < 6; j++)
            sel[v][w][j] = d[5 * j +: 5];
        end else begin
          for (int j = 0; j < 4; j++)
            sel[v][w][6 + j] = d[5 * j +: 5];
        end
      end
    endfunction

    // Expected read value of a register; returns 0 where the bench cannot know it
    function bit reg_expect(input logic [15:0] addr, output logic [31:0] value);
      logic [15:0] a;
      int w;
      int i;
      a = {addr[15:2], 2'b00};
      i = int'(a[3:2]);
      value = '0;
      if (a == A_ID)
        value = ID_VALUE;
      else if (a == A_STATUS)
        value = 32'd1;
      else if (a == A_IRQ_STAT) begin
        value = {28'd0, irq_stat_m};
        return irq_unsure == 0;
      end else if (a == A_IRQ_EN)
        value = {28'd0, irq_en_m};
      else if (a == A_S1_LOG) begin
        value = s1_log_m;
        return !s1_log_unsure && !irq_unsure[IRQ_S1];
      end else if (a == A_S2_LOG) begin
        value = s2_log_m;
        return !s2_log_unsure && !irq_unsure[IRQ_S2];
      end else if (a == A_CNT_LOG) begin
        value = cnt_log_m;
        return !cnt_log_unsure && irq_unsure[3:2] == 0;
      end else if (a >= A_DATA && a < A_CMD) begin
        value = data_m[i];
        return data_known[i];
      end else if (a == A_CMD)
        return 0;
      else if (a >= A_RDATA && a < A_CNT_PKT) begin
        value = rdata_m[i];
        return rdata_known;
      end else if (a == A_CNT_PKT) begin
        value = {7'd0, cnt_pkt_m};
        return cnt_known;
      end else if (a == A_CNT_BYTE) begin
        value = cnt_byte_m;
        return cnt_known;
      end else if (a >= A_HMASK1 && a < A_HMASK2) begin
        w = int'((a - A_HMASK1) >> 4);
        value = mask_word(hmask1[0][w], i);
      end else if (a >= A_HMASK2 && a < A_HMASK2 + 16'h0040) begin
        w = int'((a - A_HMASK2) >> 4);
        value = mask_word({12'd0, hmask2[0][w]}, i);
      end else if (a >= A_PMASK1 && a < A_PMASK1 + 16'(16 * PROFILES)) begin
        w = int'((a - A_PMASK1) >> 4);
        value = mask_word(pmask1[0][w], i);
      end else if (a >= A_PMASK2 && a < A_PMASK2 + 16'(16 * PROFILES)) begin
        w = int'((a - A_PMASK2) >> 4);
        value = mask_word({12'd0, pmask2[0][w]}, i);
      end else if (a >= A_DEFLABEL && a < A_DEFACTION)
        value = {20'd0, deflabel[0][int'((a - A_DEFLABEL) >> 2)]};
      else if (a >= A_DEFACTION && a < A_DEFACTION + 16'h0040)
        value = {8'd0, defaction[0][int'((a - A_DEFACTION) >> 2)]};
      else if (a >= A_SEL && a < A_SEL + 16'h0080) begin
        w = int'((a - A_SEL) >> 3);
        if (a[2] == 1'b0) begin
          for (int j = 0; j < 6; j++)
            value[5 * j +: 5] = sel[0][w][j];
        end else begin
          for (int j = 0; j < 4; j++)
            value[5 * j +: 5] = sel[0][w][6 + j];
        end
      end
      return 1;
    endfunction

    // LOOKUP
    function logic [127:0] rule_at(input int stage, input int w, input logic [7:0] a, input int v);
      if (v == 1 && pend_rule && int'(pend_stage) == stage && int'(pend_way) == w && pend_addr == a)
        return pend_word;
      return (stage == 0) ? table1[w][a] : table2[w][a];
    endfunction

    function result_t lookup(input logic [255:0] meta, input int v);
      result_t r;
      logic [103:0] k1;
      logic [91:0] k2;
      logic [127:0] word;
      logic [7:0] a;
      logic [3:0] p;
      logic good;
      logic matched;
      int best;
      int best_priority;
      int best_profile;
      logic [11:0] label;
      logic [3:0] cls;
      r = '0;

      // Stage 1
      k1 = meta[103:0];
      best = -1;
      best_priority = -1;
      best_profile = 0;
      for (int w = 0; w < 4; w++) begin
        a = crc8(k1 & hmask1[v][w], KEY1_W, POLY[w]);
        r.s1_addr[8 * w +: 8] = a;
        word = rule_at(0, w, a, v);
        good = ~^word;
        p = word[107:104];
        matched = word[126] && (int'(p) < PROFILES) && (((k1 ^ word[103:0]) & pmask1[v][p]) == '0);
        if (word[126] && int'(p) >= PROFILES && k1 == word[103:0])
          r.high_profile_seen = 1'b1;
        if (!good) begin
          if (matched)
            r.s1_bad[w] = 1'b1;
          else
            r.s1_odd[w] = 1'b1;
        end else if (matched) begin
          if (int'(word[113:108]) > best_priority) begin
            if (best >= 0)
              r.s1_tie = 1'b0;
            best = w;
            best_priority = int'(word[113:108]);
            best_profile = int'(p);
          end else if (int'(word[113:108]) == best_priority) begin
            r.s1_tie = 1'b1;
          end
        end
      end
      if (best >= 0) begin
        word = rule_at(0, best, r.s1_addr[8 * best +: 8], v);
        label = word[125:114];
        r.s1_hit = 1'b1;
        r.s1_way = 2'(best);
        r.s1_wild = (pmask1[v][best_profile] != '1);
      end else begin
        label = deflabel[v][meta[131:128]];
      end
      r.label = label;

      // Crossbar
      cls = label[11:8];
      k2 = {label, 80'd0};
      for (int j = 0; j < 10; j++)
        k2[8 * j +: 8] = meta_byte(meta, int'(sel[v][cls][j]));

      // Stage 2
      best = -1;
      best_priority = -1;
      best_profile = 0;
      for (int w = 0; w < 4; w++) begin
        a = crc8({12'd0, k2 & hmask2[v][w]}, KEY2_W, POLY[w]);
        r.s2_addr_all[8 * w +: 8] = a;
        word = rule_at(1, w, a, v);
        good = ~^word;
        p = word[95:92];
        matched = word[126] && (int'(p) < PROFILES) && (((k2 ^ word[91:0]) & pmask2[v][p]) == '0);
        if (word[126] && int'(p) >= PROFILES && k2 == word[91:0])
          r.high_profile_seen = 1'b1;
        if (!good) begin
          if (matched)
            r.s2_bad[w] = 1'b1;
          else
            r.s2_odd[w] = 1'b1;
        end else if (matched) begin
          if (int'(word[101:96]) > best_priority) begin
            if (best >= 0)
              r.s2_tie = 1'b0;
            best = w;
            best_priority = int'(word[101:96]);
            best_profile = int'(p);
          end else if (int'(word[101:96]) == best_priority) begin
            r.s2_tie = 1'b1;
          end
        end
      end
      if (best >= 0) begin
        word = rule_at(1, best, r.s2_addr_all[8 * best +: 8], v);
        r.action = word[125:102];
        r.s2_hit = 1'b1;
        r.s2_way = 2'(best);
        r.s2_addr = r.s2_addr_all[8 * best +: 8];
        r.s2_wild = (pmask2[v][best_profile] != '1);
      end else begin
        r.action = defaction[v][cls];
      end
      return r;
    endfunction

    function bit same_result(input result_t x, input result_t y);
      return x.action == y.action && x.label == y.label && x.s2_hit == y.s2_hit &&
             (!x.s2_hit || (x.s2_way == y.s2_way && x.s2_addr == y.s2_addr)) &&
             x.s1_bad == y.s1_bad && x.s2_bad == y.s2_bad && x.s1_odd == y.s1_odd && x.s2_odd == y.s2_odd;
    endfunction

    // INTERRUPT MODEL
    // CNT_LOG is taken as loaded while neither counter bit is set; where the two readings of the
    // interface differ (one bit set, an event of the other kind) the log is marked unknown.
    function void irq_event(input int b, input logic [31:0] log_value, input bit sure_event, input bit sure_log);
      bit clear_before;
      clear_before = !irq_stat_m[b] && !irq_unsure[b];
      if (b == IRQ_S1) begin
        if (irq_unsure[b] || (clear_before && (!sure_event || !sure_log)))
          s1_log_unsure = 1;
        else if (clear_before) begin
          s1_log_m = log_value;
          s1_log_unsure = 0;
        end
      end else if (b == IRQ_S2) begin
        if (irq_unsure[b] || (clear_before && (!sure_event || !sure_log)))
          s2_log_unsure = 1;
        else if (clear_before) begin
          s2_log_m = log_value;
          s2_log_unsure = 0;
        end
      end else begin
        if (irq_unsure[b] || irq_unsure[5 - b])
          cnt_log_unsure = 1;
        else if (clear_before && !irq_stat_m[5 - b]) begin
          cnt_log_m = log_value;
          cnt_log_unsure = !sure_event;
        end else if (clear_before && irq_stat_m[5 - b])
          cnt_log_unsure = 1;
      end
      if (sure_event) begin
        irq_stat_m[b] = 1'b1;
        irq_unsure[b] = 1'b0;
      end else if (!irq_stat_m[b])
        irq_unsure[b] = 1'b1;
    endfunction

    function void parity_events(input result_t r, input bit sure);
      int lowest;
      logic [3:0] any;
      any = r.s1_bad | r.s1_odd;
      if (any != 0) begin
        lowest = 0;
        while (!any[lowest])
          lowest++;
        irq_event(IRQ_S1, {22'd0, 2'(lowest), r.s1_addr[8 * lowest +: 8]}, sure && r.s1_bad != 0, r.s1_bad[lowest]);
      end
      any = r.s2_bad | r.s2_odd;
      if (any != 0) begin
        lowest = 0;
        while (!any[lowest])
          lowest++;
        irq_event(IRQ_S2, {22'd0, 2'(lowest), r.s2_addr_all[8 * lowest +: 8]}, sure && r.s2_bad != 0, r.s2_bad[lowest]);
      end
    endfunction

    function logic [56:0] counter_decode(input logic [63:0] word, input int b, input int a, input bit events);
      int status;
      logic [56:0] d;
      d = secded_decode(word, status);
      if (events && status == 1) begin
        cov_count_single++;
        irq_event(IRQ_CORR, {15'd0, 1'b0, 6'd0, 2'(b), 8'(a)}, 1, 1);
      end
      if (events && status == 2) begin
        cov_count_double++;
        irq_event(IRQ_DOUBLE, {15'd0, 1'b1, 6'd0, 2'(b), 8'(a)}, 1, 1);
      end
      return d;
    endfunction

    // SCOREBOARD
    typedef struct packed {
      logic [63:0] seq;
      logic [63:0] accept_edge;
      header_t hdr;
      logic two;
      result_t cand0;
      result_t cand1;
    } expect_t;

    typedef struct packed {
      logic [63:0] seq;
      logic [63:0] accept_edge;
      logic [13:0] len;
      logic resolved;
      logic hit;
      logic [1:0] bank;
      logic [7:0] addr;
    } hit_t;

    expect_t exp_q [$];
    hit_t hit_q [$];
    longint next_seq = 0;
    int outstanding = 0;
    int max_outstanding = 0;
    int accepted_total = 0;
    int taken_total = 0;

    // Counter command in flight
    bit cmd_active = 0;
    longint cmd_t0 = 0;
    longint cmd_t1 = 0;
    logic [2:0] cmd_op = '0;
    logic [1:0] cmd_bank = '0;
    logic [7:0] cmd_addr = '0;
    logic [63:0] cmd_raw = '0;
    longint idle_edges [$];

    // Latency figures
    int latency_max = 0;
    int latency_checked = 0;
    longint last_vrd_low = 0;

    function void add_hit_entry(input expect_t x);
      hit_t h;
      int i;
      h = '0;
      h.seq = x.seq;
      h.accept_edge = x.accept_edge;
      h.len = x.hdr.len;
      if (!x.two) begin
        h.resolved = 1'b1;
        h.hit = x.cand0.s2_hit;
        h.bank = x.cand0.s2_way;
        h.addr = x.cand0.s2_addr;
      end
      i = hit_q.size();
      while (i > 0 && hit_q[i - 1].seq > x.seq)
        i--;
      hit_q.insert(i, h);
    endfunction

    function void accept_header(input longint e, input header_t h);
      expect_t x;
      result_t r1;
      longint gap;
      x = '0;
      x.seq = 64'(next_seq);
      next_seq++;
      x.accept_edge = 64'(e);
      x.hdr = h;
      x.cand0 = lookup(h.meta, 0);
      if (pend_cfg || pend_rule) begin
        r1 = lookup(h.meta, 1);
        if (!same_result(x.cand0, r1)) begin
          x.two = 1'b1;
          x.cand1 = r1;
        end
      end
      exp_q.push_back(x);
      if (x.cand0.s2_hit || (x.two && x.cand1.s2_hit))
        add_hit_entry(x);
      if (!x.two && x.cand0.s2_hit) begin
        gap = e - last_hit[x.cand0.s2_way][x.cand0.s2_addr];
        if (gap == 2 || gap == 4 || gap == 6)
          cov_gap[gap / 2]++;
        last_hit[x.cand0.s2_way][x.cand0.s2_addr] = e;
      end
      parity_events(x.cand0, !x.two);
      if (x.two)
        parity_events(x.cand1, 0);
      outstanding++;
      accepted_total++;
      if (outstanding > QUEUE_DEPTH)
        fail($sformatf("header accepted with %0d headers outstanding; the verdict queue holds %0d", outstanding - 1, QUEUE_DEPTH));
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
    endfunction

    // A write that changes lookups starts: headers already in flight may see the new value.
    function void recompute_in_flight(input longint t0);
      result_t r1;
      for (int i = 0; i < exp_q.size(); i++) begin
        if (longint'(exp_q[i].accept_edge) + longint'(LATENCY_LIMIT) < t0 || exp_q[i].two)
          continue;
        r1 = lookup(exp_q[i].hdr.meta, 1);
        if (same_result(exp_q[i].cand0, r1))
          continue;
        exp_q[i].two = 1'b1;
        exp_q[i].cand1 = r1;
        parity_events(r1, 0);
        begin
          bit found;
          found = 0;
          foreach (hit_q[k])
            if (hit_q[k].seq == exp_q[i].seq) begin
              hit_q[k].resolved = 1'b0;
              found = 1;
            end
          if (!found && r1.s2_hit)
            add_hit_entry(exp_q[i]);
        end
      end
    endfunction

    function void verdict_taken(input longint e, input logic [23:0] action, input logic [11:0] label,
                                input logic [7:0] tag);
      expect_t x;
      result_t r;
      bit m0;
      bit m1;
      int latency;
      if (exp_q.size() == 0) begin
        fail($sformatf("verdict action %06h label %03h tag %02h with no header outstanding", action, label, tag));
        return;
      end
      x = exp_q.pop_front();
      outstanding--;
      taken_total++;
      cov_verdicts++;
      if (tag != x.hdr.tag)
        fail($sformatf("verdict tag %02h, expected %02h (order or loss)", tag, x.hdr.tag));
      m0 = (action == x.cand0.action && label == x.cand0.label);
      m1 = x.two && (action == x.cand1.action && label == x.cand1.label);
      if (!m0 && !m1) begin
        if (x.two)
          fail($sformatf("tag %02h accepted at edge %0d: verdict action %06h label %03h, expected %06h/%03h or %06h/%03h",
                         tag, x.accept_edge, action, label, x.cand0.action, x.cand0.label, x.cand1.action, x.cand1.label));
        else
          fail($sformatf("tag %02h accepted at edge %0d: verdict action %06h label %03h, expected action %06h label %03h (meta %064h)",
                         tag, x.accept_edge, action, label, x.cand0.action, x.cand0.label, x.hdr.meta));
        m0 = 1;
      end
      if (m0 && m1 && (x.cand0.s2_hit != x.cand1.s2_hit || (x.cand0.s2_hit && (x.cand0.s2_way != x.cand1.s2_way ||
          x.cand0.s2_addr != x.cand1.s2_addr))))
        fail("bench: two readings of a lookup give one verdict and different counters");
      r = m0 ? x.cand0 : x.cand1;
      if (x.two) begin
        cov_two_candidates++;
        foreach (hit_q[k])
          if (hit_q[k].seq == x.seq) begin
            hit_q[k].resolved = 1'b1;
            hit_q[k].hit = r.s2_hit;
            hit_q[k].bank = r.s2_way;
            hit_q[k].addr = r.s2_addr;
          end
      end

      // Coverage
      if (r.s1_hit)
        cov_s1_hit[r.s1_way]++;
      else
        cov_def_label++;
      if (r.s2_hit)
        cov_s2_hit[r.s2_way]++;
      else
        cov_def_action++;
      if (r.s1_tie)
        cov_s1_tie++;
      if (r.s2_tie)
        cov_s2_tie++;
      if (r.s1_wild)
        cov_s1_wild++;
      if (r.s2_wild)
        cov_s2_wild++;
      if (r.high_profile_seen)
        cov_high_profile++;

      // Latency with vrd_ready high since well before acceptance
      latency = int'(e - longint'(x.accept_edge));
      if (last_vrd_low < longint'(x.accept_edge) - 16) begin
        latency_checked++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("tag %02h latency %0d cycles with vrd_ready high, expected %0d", tag, latency, LATENCY));
      end
    endfunction

    function void count_hit_now(input int b, input int a, input logic [13:0] len);
      logic [56:0] d;
      d = counter_decode(counter[b][a], b, a, 1);
      counter[b][a] = secded_encode(count_hit(d, len));
    endfunction

    function void commit_hits(input longint now, input longint bound);
      while (hit_q.size() > 0) begin
        if (!hit_q[0].resolved)
          break;
        if (longint'(hit_q[0].accept_edge) > now - COMMIT_DELAY)
          break;
        if (longint'(hit_q[0].accept_edge) > bound)
          break;
        if (cmd_active && longint'(hit_q[0].accept_edge) > cmd_t0)
          break;
        if (hit_q[0].hit)
          count_hit_now(int'(hit_q[0].bank), int'(hit_q[0].addr), hit_q[0].len);
        void'(hit_q.pop_front());
      end
    endfunction

    bit model_hold = 0;
    longint last_t0 = 0;
    longint last_t1 = 0;
    int accesses = 0;
    int phase = -1;
    int skip_credit = 0;
    longint skip_until = 0;

    function void access_start(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input longint now);
      logic [15:0] a;
      logic [2:0] op;
      a = {addr[15:2], 2'b00};
      last_t0 = now;
      if (!we || model_hold)
        return;
      if (is_config(a)) begin
        cfg_copy_view();
        cfg_write(1, a, wdata);
        pend_cfg = 1;
        recompute_in_flight(now);
      end else if (a == A_CMD) begin
        op = wdata[14:12];
        if (op == OP_RULE_WRITE || op == OP_RULE_RAW) begin
          if (!data_known[0] || !data_known[1] || !data_known[2] || !data_known[3])
            fail("bench: rule command with DATA unknown");
          pend_rule = 1;
          pend_stage = wdata[10];
          pend_way = wdata[9:8];
          pend_addr = wdata[7:0];
          pend_word = {data_m[3], data_m[2], data_m[1], data_m[0]};
          if (op == OP_RULE_WRITE)
            pend_word = with_parity(pend_word[126:0]);
          cfg_copy_view();
          recompute_in_flight(now);
        end else if (op == OP_CNT_READ || op == OP_CNT_CLEAR || op == OP_CNT_RAW) begin
          cmd_active = 1;
          cmd_t0 = now;
          cmd_op = op;
          cmd_bank = wdata[9:8];
          cmd_addr = wdata[7:0];
          cmd_raw = {data_m[1], data_m[0]};
          idle_edges.delete();
          skip_credit = 1;
          skip_until = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      end
    endfunction

    function void access_end(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input longint now);
      logic [15:0] a;
      logic [2:0] op;
      a = {addr[15:2], 2'b00};
      last_t1 = now;
      accesses++;
      if (!we || model_hold)
        return;
      if (a == A_IRQ_STAT) begin
        irq_stat_m = irq_stat_m & ~wdata[3:0];
        irq_unsure = irq_unsure & ~wdata[3:0];
      end else if (a == A_IRQ_EN) begin
        irq_en_m = wdata[3:0];
      end else if (a >= A_DATA && a < A_CMD) begin
        data_m[a[3:2]] = wdata;
        data_known[a[3:2]] = 1;
      end else if (is_config(a)) begin
        cfg_write(0, a, wdata);
        pend_cfg = 0;
      end else if (a == A_CMD) begin
        op = wdata[14:12];
        if (op == OP_RULE_WRITE || op == OP_RULE_RAW) begin
          if (pend_stage == 1'b0)
            table1[pend_way][pend_addr] = pend_word;
          else
            table2[pend_way][pend_addr] = pend_word;
          pend_rule = 0;
        end else if (op == OP_RULE_READ) begin
          for (int i = 0; i < 4; i++)
            rdata_m[i] = (wdata[10] == 1'b0) ? table1[wdata[9:8]][wdata[7:0]][32 * i +: 32] :
                                               table2[wdata[9:8]][wdata[7:0]][32 * i +: 32];
          rdata_known = 1;
        end else if (op == OP_CNT_READ || op == OP_CNT_CLEAR || op == OP_CNT_RAW) begin
          cmd_t1 = now;
          skip_until = now + 2;
        end
      end
    endfunction

    // Read and clear cut by reg_rst_n; the counter keeps every hit here and the run settles it afterwards
    logic [1:0] clear_bank = '0;
    logic [7:0] clear_addr = '0;

    // An access cut by reg_rst_n; only counter reads, read and clear and plain reads are cut on purpose.
    function void access_abort(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input longint now);
      logic [15:0] a;
      a = {addr[15:2], 2'b00};
      if (!we)
        return;
      if (a == A_CMD && (wdata[14:12] == OP_CNT_READ || wdata[14:12] == OP_CNT_CLEAR)) begin
        if (wdata[14:12] == OP_CNT_CLEAR) begin
          clear_bank = wdata[9:8];
          clear_addr = wdata[7:0];
        end
        cmd_active = 0;
        idle_edges.delete();
        skip_until = now + 400;
        cnt_known = 0;
      end else begin
        fail($sformatf("bench: write to %04h cut by reg_rst_n", addr));
      end
    endfunction

    // COUNTER COMMAND RESOLUTION
    // A command lands in an issue cycle that took no header, between its request and acknowledge.
    // Each such cycle is tried, and the first that explains the result read back is kept.
    function logic [56:0] resolve_counter(input bit have_values, input logic [24:0] pkt, input logic [31:0] bytes,
                                          input longint now);
      longint cuts [$];
      longint chosen;
      logic [63:0] s;
      logic [56:0] d;
      logic [56:0] first_d;
      logic [56:0] last_d;
      logic [63:0] first_s;
      logic [56:0] result;
      int b;
      int a;
      int status;
      bit found;
      b = int'(cmd_bank);
      a = int'(cmd_addr);
      result = '0;
      commit_hits(now + COMMIT_DELAY + 1, cmd_t0);
      foreach (hit_q[k])
        if (longint'(hit_q[k].accept_edge) <= cmd_t0)
          fail("bench: hit before a counter command left uncommitted");
      foreach (idle_edges[k])
        if (idle_edges[k] > cmd_t0 && idle_edges[k] <= cmd_t1 && (phase < 0 || int'(idle_edges[k] % 2) == phase))
          cuts.push_back(idle_edges[k]);
      if (cuts.size() == 0) begin
        fail($sformatf("counter command between edges %0d and %0d had no issue cycle free for it", cmd_t0, cmd_t1));
        cuts.push_back(cmd_t1);
      end
      found = 0;
      chosen = cuts[cuts.size() - 1];
      first_d = '0;
      first_s = '0;
      last_d = '0;
      foreach (cuts[c]) begin
        s = counter[b][a];
        foreach (hit_q[k])
          if (longint'(hit_q[k].accept_edge) < cuts[c] && hit_q[k].hit && int'(hit_q[k].bank) == b &&
              int'(hit_q[k].addr) == a) begin
            if (!hit_q[k].resolved)
              fail("bench: unresolved hit at a counter command");
            s = secded_encode(count_hit(secded_decode(s, status), hit_q[k].len));
          end
        d = secded_decode(s, status);
        if (c == 0) begin
          first_d = d;
          first_s = s;
        end
        last_d = d;
        if (have_values && !found && d[24:0] == pkt && d[56:25] == bytes) begin
          found = 1;
          chosen = cuts[c];
        end
        if (!have_values && c > 0 && s != first_s)
          fail("bench: raw counter write with more than one possible slot and hits between them");
      end
      if (!have_values) begin
        found = 1;
        chosen = cuts[0];
      end
      if (!found)
        fail($sformatf("counter bank %0d address %02h: read %0d packets %0d bytes, expected %0d/%0d (first slot) to %0d/%0d (last slot)",
                       b, a, pkt, bytes, first_d[24:0], first_d[56:25], last_d[24:0], last_d[56:25]));

      // Hits before the slot, then the command itself
      while (hit_q.size() > 0 && longint'(hit_q[0].accept_edge) < chosen) begin
        if (hit_q[0].hit)
          count_hit_now(int'(hit_q[0].bank), int'(hit_q[0].addr), hit_q[0].len);
        void'(hit_q.pop_front());
      end
      case (cmd_op)
        OP_CNT_READ: begin
          d = counter_decode(counter[b][a], b, a, 1);
          counter[b][a] = secded_encode(d);
          result = d;
        end
        OP_CNT_CLEAR: begin
          d = counter_decode(counter[b][a], b, a, 1);
          counter[b][a] = secded_encode('0);
          result = d;
        end
        default: begin
          d = counter_decode(cmd_raw, b, a, 1);
          counter[b][a] = cmd_raw;
          result = d;
        end
      endcase
      if (cmd_op != OP_CNT_RAW) begin
        cnt_pkt_m = result[24:0];
        cnt_byte_m = result[56:25];
        cnt_known = 1;
        if (found && have_values) begin
          cnt_pkt_m = pkt;
          cnt_byte_m = bytes;
        end
      end
      cmd_active = 0;
      idle_edges.delete();
      return result;
    endfunction

    function void core_reset_flush();
      exp_q.delete();
      hit_q.delete();
      outstanding = 0;
      cmd_active = 0;
      idle_edges.delete();
      model_reset();
      for (int i = 0; i < 4; i++)
        data_known[i] = 0;
      rdata_known = 0;
      cnt_known = 0;
      phase = -1;
    endfunction

    // PLACEMENT AND KEYS
    function logic [7:0] addr1(input int w, input logic [103:0] key);
      return crc8(key & hmask1[0][w], KEY1_W, POLY[w]);
    endfunction

    function logic [7:0] addr2(input int w, input logic [91:0] key);
      return crc8({12'd0, key & hmask2[0][w]}, KEY2_W, POLY[w]);
    endfunction

    function logic [91:0] key2_of(input logic [255:0] meta);
      result_t r;
      logic [91:0] k2;
      r = lookup(meta, 0);
      k2 = {r.label, 80'd0};
      for (int j = 0; j < 10; j++)
        k2[8 * j +: 8] = meta_byte(meta, int'(sel[0][r.label[11:8]][j]));
      return k2;
    endfunction

    // First way, in the given order, that may hold the rule and has its slot free
    function int place(input int stage, input logic [103:0] key, input int profile, input logic [7:0] order);
      int w;
      logic [7:0] a;
      for (int i = 0; i < 4; i++) begin
        w = int'(order[2 * i +: 2]);
        if (stage == 0) begin
          if ((hmask1[0][w] & ~pmask1[0][profile]) != '0)
            continue;
          a = addr1(w, key);
          if (table1[w][a][126])
            continue;
        end else begin
          if ((hmask2[0][w] & ~pmask2[0][profile]) != '0)
            continue;
          a = addr2(w, key[91:0]);
          if (table2[w][a][126])
            continue;
        end
        return w * 256 + int'(a);
      end
      return -1;
    endfunction

    function new();
      for (int w = 0; w < 4; w++) begin
        cov_s1_hit[w] = 0;
        cov_s2_hit[w] = 0;
        cov_gap[w] = 0;
        for (int a = 0; a < 256; a++)
          last_hit[w][a] = -100;
      end
      for (int i = 0; i < 4; i++) begin
        data_m[i] = '0;
        data_known[i] = 1;
        rdata_m[i] = '0;
      end
      model_reset();
    endfunction
  endclass

endpackage
