// Unit testbench of fec_phy with the serializer looped back into the receiver, and directed receive streams.
module fec_phy_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import fec_pkg::*;

  localparam int LOOP_OFFSET = 23;      // bits of delay in the loopback
  localparam int DECODE_LATENCY = 6;    // engine stand-in, syn_valid to dec_valid
  localparam int IDLE_COMPLETION = 70;  // bench view of the pair timeout

  // CLOCKS
  real  core_half_ps = 470.59;
  real  serdes_half_ps = 888.89;
  real  period_ns;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ps = period_ns * 500.0;
    end
    forever #(core_half_ps) core_clk = ~core_clk;
  end

  initial begin
    forever #(serdes_half_ps) tx_clk = ~tx_clk;
  end

  // The receiver runs 300 ps behind the serializer. A directed test can
  // queue single periods of the recovered clock.
  real rx_periods [$];

  initial begin
    real period;
    #(300.0 + serdes_half_ps);
    forever begin
      period = (rx_periods.size() > 0) ? rx_periods.pop_front() : 2.0 * serdes_half_ps;
      rx_clk = 1'b1;
      #(period / 2.0);
      rx_clk = 1'b0;
      #(period / 2.0);
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [39:0]  serdes_rx_data;
  logic [39:0]  serdes_tx_data;
  logic         rxb_valid;
  logic [5:0]   rxb_addr;
  logic [149:0] rxb_data;
  logic         syn_valid;
  logic [5:0]   syn_addr;
  logic [1:0]   syn_kind;
  logic [39:0]  syn_syndrome;
  logic [3:0]   syn_header;
  logic [6:0]   syn_age;
  logic         dec_valid = 1'b0;
  logic         dec_uncorrectable = 1'b0;
  logic         txb_valid = 1'b0;
  logic         txb_ready;
  logic [149:0] txb_data = '0;
  logic         cfg_rx_enable = 1'b1;
  logic         cfg_tx_enable = 1'b1;
  logic         sts_block_lock;
  logic         sts_codeword_lock;
  logic         sts_lock_loss;
  logic         sts_tx_active;
  logic [7:0]   scan_out;

  fec_phy dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .serdes_rx_data(serdes_rx_data),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .serdes_tx_data(serdes_tx_data),
    .rxb_valid(rxb_valid),
    .rxb_addr(rxb_addr),
    .rxb_data(rxb_data),
    .syn_valid(syn_valid),
    .syn_addr(syn_addr),
    .syn_kind(syn_kind),
    .syn_syndrome(syn_syndrome),
    .syn_header(syn_header),
    .syn_age(syn_age),
    .dec_valid(dec_valid),
    .dec_uncorrectable(dec_uncorrectable),
    .txb_valid(txb_valid),
    .txb_ready(txb_ready),
    .txb_data(txb_data),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_tx_enable(cfg_tx_enable),
    .sts_block_lock(sts_block_lock),
    .sts_codeword_lock(sts_codeword_lock),
    .sts_lock_loss(sts_lock_loss),
    .sts_tx_active(sts_tx_active),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // RESULTS
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // GALOIS FIELD
  // Log tables and a long-division encoder, kept apart from the RTL's matrices
  int field_exp [2046];
  int field_log [1024];
  int generator [4];

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  function automatic int gf_div(int a, int b);
    if (a == 0) begin
      return 0;
    end
    return field_exp[field_log[a] + 1023 - field_log[b]];
  endfunction

  function automatic int gf_pow(int exponent);
    return field_exp[exponent % 1023];
  endfunction

  function automatic void build_field();
    int x;
    int poly [5];
    x = 1;
    for (int i = 0; i < 1023; i++) begin
      field_exp[i] = x;
      field_exp[i + 1023] = x;
      field_log[x] = i;
      x = x << 1;
      if ((x & 1024) != 0) begin
        x = x ^ 'h409;
      end
    end
    poly = '{1, 0, 0, 0, 0};
    for (int i = 0; i < 4; i++) begin
      for (int k = 4; k > 0; k--) begin
        poly[k] = poly[k-1] ^ gf_mul(poly[k], field_exp[i]);
      end
      poly[0] = gf_mul(poly[0], field_exp[i]);
    end
    for (int k = 0; k < 4; k++) begin
      generator[k] = poly[k];
    end
  endfunction

  function automatic int get_symbol(logic [149:0] block, int s);
    int value;
    value = 0;
    for (int t = 0; t < 10; t++) begin
      value = (value << 1) | int'(block[10*s+t]);
    end
    return value;
  endfunction

  function automatic logic [149:0] put_symbol(logic [149:0] block, int s, int value);
    logic [149:0] result;
    result = block;
    for (int t = 0; t < 10; t++) begin
      result[10*s+t] = value[9-t];
    end
    return result;
  endfunction

  function automatic int position(bit in_b, int s);
    if (!in_b) begin
      return (s <= 12) ? 29 - s : 16 - s;
    end
    return (s <= 12) ? 16 - s : 14 - s;
  endfunction

  function automatic logic [39:0] syndromes(logic [149:0] a, logic [149:0] b);
    logic [39:0] result;
    int sum;
    for (int j = 0; j < 4; j++) begin
      sum = 0;
      for (int s = 0; s < 15; s++) begin
        sum = sum ^ gf_mul(get_symbol(a, s), gf_pow(j * position(0, s)));
        sum = sum ^ gf_mul(get_symbol(b, s), gf_pow(j * position(1, s)));
      end
      result[10*j +: 10] = 10'(sum);
    end
    return result;
  endfunction

  // Fills the zero FEC fields of a and b
  function automatic void encode(inout logic [149:0] a, inout logic [149:0] b);
    int r [4];
    int message;
    int feedback;
    r = '{0, 0, 0, 0};
    for (int k = 0; k < 26; k++) begin
      message = (k < 13) ? get_symbol(a, k) : get_symbol(b, k - 13);
      feedback = message ^ r[3];
      r[3] = r[2] ^ gf_mul(feedback, generator[3]);
      r[2] = r[1] ^ gf_mul(feedback, generator[2]);
      r[1] = r[0] ^ gf_mul(feedback, generator[1]);
      r[0] = gf_mul(feedback, generator[0]);
    end
    a = put_symbol(a, 13, r[3]);
    a = put_symbol(a, 14, r[2]);
    b = put_symbol(b, 13, r[1]);
    b = put_symbol(b, 14, r[0]);
  endfunction

  // Known error e at degree d gives S_j = e alpha^(jd)
  function automatic logic [39:0] error_syndromes(int value, int degree);
    logic [39:0] result;
    for (int j = 0; j < 4; j++) begin
      result[10*j +: 10] = 10'(gf_mul(value, gf_pow(j * degree)));
    end
    return result;
  endfunction

  // Engine stand-in: corrects single-symbol errors only
  function automatic bit single_error_correctable(logic [39:0] s);
    int s0;
    int s1;
    int s2;
    int s3;
    int locator;
    s0 = int'(s[9:0]);
    s1 = int'(s[19:10]);
    s2 = int'(s[29:20]);
    s3 = int'(s[39:30]);
    if (s0 == 0 || s1 == 0) begin
      return 1'b0;
    end
    locator = gf_div(s1, s0);
    if (gf_mul(s1, locator) != s2 || gf_mul(s2, locator) != s3) begin
      return 1'b0;
    end
    return field_log[locator] <= 29;
  endfunction

  function automatic bit header_valid(logic [1:0] header);
    return header[0] ^ header[1];
  endfunction

  // TRANSMIT TRAFFIC
  // tx_list holds every block as the receiver should see it, parity included
  logic [149:0] tx_list [$];
  bit           tx_is_a [$];
  logic [39:0]  tx_known [$];
  logic [149:0] pending_a;
  bit           pending_a_valid = 0;
  bit           pending_a_enable;
  longint       pending_a_cycle;
  bit           traffic_on = 0;
  int           send_count = 0;         // blocks to offer with traffic off
  int           error_codewords = 0;    // codewords still to carry one FEC field error
  bit           error_in_b = 0;
  int           header_codewords = 0;   // codewords still to carry one invalid header
  bit           header_in_b = 0;
  int           accepted_blocks = 0;
  int           idle_completions = 0;

  function automatic logic [149:0] random_block();
    logic [149:0] block;
    for (int i = 0; i < 5; i++) begin
      block[30*i +: 30] = 30'($urandom);
    end
    block[149:130] = '0;
    block[1:0] = ($urandom_range(0, 1) == 0) ? 2'b01 : 2'b10;
    return block;
  endfunction

  function automatic logic [39:0] field_error_syndromes(logic [149:0] block, bit in_b);
    return error_syndromes(get_symbol(block, 13), position(in_b, 13))
         ^ error_syndromes(get_symbol(block, 14), position(in_b, 14));
  endfunction

  function automatic void complete_codeword(logic [149:0] b_offered);
    logic [149:0] a_clean;
    logic [149:0] b_clean;
    a_clean = {20'b0, pending_a[129:0]};
    b_clean = {20'b0, b_offered[129:0]};
    if (pending_a_enable) begin
      encode(a_clean, b_clean);
    end
    tx_list.push_back(a_clean ^ {pending_a[149:130], 130'b0});
    tx_is_a.push_back(1'b1);
    tx_known.push_back(pending_a_enable
                       ? field_error_syndromes(pending_a, 1'b0) ^ field_error_syndromes(b_offered, 1'b1)
                       : syndromes(a_clean ^ {pending_a[149:130], 130'b0}, b_clean ^ {b_offered[149:130], 130'b0}));
    tx_list.push_back(b_clean ^ {b_offered[149:130], 130'b0});
    tx_is_a.push_back(1'b0);
    tx_known.push_back('0);
    pending_a_valid = 0;
  endfunction

  function automatic void record_accept(logic [149:0] block);
    accepted_blocks++;
    if (!pending_a_valid) begin
      pending_a = block;
      pending_a_valid = 1;
      pending_a_enable = cfg_tx_enable;
      pending_a_cycle = cycle;
    end else begin
      complete_codeword(block);
    end
  endfunction

  function automatic logic [149:0] offered_block();
    logic [149:0] block;
    int symbol;
    block = random_block();
    symbol = $urandom_range(13, 14);
    if (error_in_b && pending_a_valid) begin
      block = put_symbol(block, symbol, $urandom_range(1, 1023));
      error_in_b = 0;
    end else if (error_codewords > 0 && !pending_a_valid) begin
      error_codewords--;
      if ($urandom_range(0, 1) == 0) begin
        block = put_symbol(block, symbol, $urandom_range(1, 1023));
      end else begin
        error_in_b = 1;
      end
    end else begin
      error_in_b = 0;
    end
    if (header_in_b && pending_a_valid) begin
      block[1:0] = 2'b11;
      header_in_b = 0;
    end else if (header_codewords > 0 && !pending_a_valid) begin
      header_codewords--;
      if ($urandom_range(0, 1) == 0) begin
        block[1:0] = 2'b00;
      end else begin
        header_in_b = 1;
      end
    end
    return block;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (txb_valid && txb_ready) begin
      record_accept(txb_data);
      txb_valid <= 1'b0;
    end
    // A held block A is dropped by any reset of the transmit path
    if (!sts_tx_active) begin
      pending_a_valid = 0;
    end
    if (pending_a_valid && cycle - pending_a_cycle >= IDLE_COMPLETION) begin
      complete_codeword({20'b0, IDLE_BLOCK_B[129:0]});
      idle_completions++;
    end
    // Every earlier offer has been taken here, so the role of the next block is known
    if ((traffic_on || send_count > 0) && (!txb_valid || txb_ready)) begin
      txb_valid <= 1'b1;
      txb_data <= offered_block();
      if (!traffic_on) begin
        send_count--;
      end
    end
  end

  // SERIALIZER CHECKS
  // The stream on serdes_tx_data is read from the first word after a reset
  // in 300-bit codewords. Each must be the idle codeword or the next
  // transmitted codeword, whole.
  bit           tx_parse = 0;
  int           tx_zero_words = 0;
  logic [299:0] tx_codeword;
  int           tx_bits = 0;
  int           tx_words = 0;
  int           tx_boundaries = 0;      // words holding the start of a codeword
  int           tx_index = 0;           // first tx_list entry that may follow
  int           tx_codewords_idle = 0;
  int           tx_codewords_data = 0;

  function automatic void check_tx_codeword();
    logic [149:0] a;
    logic [149:0] b;
    a = tx_codeword[149:0];
    b = tx_codeword[299:150];
    if (a == IDLE_BLOCK_A && b == IDLE_BLOCK_B) begin
      tx_codewords_idle++;
      return;
    end
    for (int i = tx_index; i + 1 < tx_list.size(); i++) begin
      if (tx_is_a[i] && tx_list[i] == a) begin
        if (tx_list[i + 1] != b) begin
          fail("codeword split at the serializer");
        end
        tx_index = i + 2;
        tx_codewords_data++;
        return;
      end
    end
    fail("codeword at the serializer is neither idle nor the next one sent");
  endfunction

  // Reset holds the output at zero for several words, and every codeword
  // opens with a nonzero word
  always @(negedge tx_clk) begin
    if (!core_rst_n || !tx_rst_n) begin
      tx_parse = 0;
    end
    if (!tx_parse) begin
      if (serdes_tx_data == '0) begin
        tx_zero_words++;
      end else if (tx_zero_words >= 4 && core_rst_n && tx_rst_n) begin
        tx_parse = 1;
        tx_bits = 0;
        tx_words = 0;
      end else begin
        tx_zero_words = 0;
      end
    end
    if (tx_parse) begin
      if ((40 * tx_words) % 300 == 0 || (40 * tx_words) % 300 > 260) begin
        tx_boundaries++;
      end
      for (int i = 0; i < 40; i++) begin
        tx_codeword[tx_bits] = serdes_tx_data[i];
        tx_bits++;
        if (tx_bits == 300) begin
          check_tx_codeword();
          tx_bits = 0;
        end
      end
      tx_words++;
      tx_zero_words = 0;
    end
  end

  // LOOPBACK
  logic [39:0] previous_word = '0;
  logic [39:0] flip_mask = '0;
  logic [79:0] stream;
  bit          flips_on = 0;
  bit          flips_in_flight = 0;
  int          flips_sent = 0;

  assign stream = {serdes_tx_data, previous_word};
  assign serdes_rx_data = direct_on ? direct_word : stream[40-LOOP_OFFSET +: 40] ^ flip_mask;

  // Flips are at least eight words apart, so no block carries two
  int flip_gap = 0;

  always @(posedge tx_clk) begin
    previous_word <= serdes_tx_data;
    flip_mask <= '0;
    flip_gap = (flip_gap > 0) ? flip_gap - 1 : 0;
    if (flips_on && flip_gap == 0 && $urandom_range(0, 19) == 0) begin
      flip_mask <= 40'(1) << $urandom_range(0, 39);
      flips_sent++;
      flip_gap = 8;
    end
  end

  // DIRECT RECEIVE STREAM
  // Directed tests drive the receiver from their own stream instead of the
  // loopback. Word w carries stream bits 40w to 40w+39. In codeword mode
  // block j starts at bit direct_base + 150j. In grid mode every ten-bit
  // symbol opens with header 01 and carries an 8-bit count, so every block
  // on the ten-bit grid has a valid header and is known by its position.
  bit           direct_on = 0;
  bit           direct_grid = 0;
  int           direct_base = 0;
  logic [149:0] direct_block [$];
  logic [39:0]  direct_word = '0;
  int           direct_next = 0;        // word presented after the current rx_clk edge
  int           direct_pull_word = -1;  // word whose write edge starts the short periods
  int unsigned  direct_seed = 1;

  function automatic int unsigned direct_random();
    direct_seed = direct_seed ^ (direct_seed << 13);
    direct_seed = direct_seed ^ (direct_seed >> 17);
    direct_seed = direct_seed ^ (direct_seed << 5);
    return direct_seed;
  endfunction

  function automatic void add_codeword();
    logic [149:0] a;
    logic [149:0] b;
    for (int i = 0; i < 5; i++) begin
      a[30*i +: 30] = 30'(direct_random());
      b[30*i +: 30] = 30'(direct_random());
    end
    a[149:130] = '0;
    b[149:130] = '0;
    a[1:0] = (direct_random() % 2 == 0) ? 2'b01 : 2'b10;
    b[1:0] = (direct_random() % 2 == 0) ? 2'b01 : 2'b10;
    encode(a, b);
    direct_block.push_back(a);
    direct_block.push_back(b);
  endfunction

  function automatic void direct_extend(longint count);
    while (direct_block.size() < count) begin
      add_codeword();
    end
  endfunction

  function automatic logic direct_bit(longint position);
    longint symbol;
    longint offset;
    int t;
    if (direct_grid) begin
      symbol = position / 10;
      t = int'(position % 10);
      if (t < 2) begin
        return t == 1;
      end
      return symbol[t-2];
    end
    offset = position - direct_base;
    if (offset < 0) begin
      return 1'b0;
    end
    direct_extend(offset / 150 + 1);
    return direct_block[offset / 150][offset % 150];
  endfunction

  function automatic logic [149:0] direct_window(longint position);
    logic [149:0] window;
    for (int k = 0; k < 150; k++) begin
      window[k] = direct_bit(position + k);
    end
    return window;
  endfunction

  // Last word of block j
  function automatic int completion_word(int j);
    return (direct_base + 150 * j + 149) / 40;
  endfunction

  // Time of the first core_clk rising edge after a given time
  function automatic real next_core_edge(real after);
    real edge_time;
    edge_time = core_half_ps + 2.0 * core_half_ps * $floor((after - core_half_ps) / (2.0 * core_half_ps));
    while (edge_time <= after) begin
      edge_time += 2.0 * core_half_ps;
    end
    return edge_time;
  endfunction

  // The word written at this edge was presented at the previous one. One edge
  // before the pull word is written, the next three periods are shortened so
  // that the word three later is written in the middle of the fourth core
  // cycle after it, for a block spacing of four cycles.
  always @(posedge rx_clk) begin
    real pull_edge;
    real span;
    if (direct_on) begin
      if (direct_next == direct_pull_word) begin
        pull_edge = $realtime + 2.0 * serdes_half_ps;
        span = next_core_edge(pull_edge) + 3.5 * 2.0 * core_half_ps - pull_edge;
        repeat (3) rx_periods.push_back(span / 3.0);
      end
      for (int i = 0; i < 40; i++) begin
        direct_word[i] <= direct_bit(40 * longint'(direct_next) + i);
      end
      direct_next++;
    end
  end

  task automatic start_direct(bit grid, int base);
    direct_grid = grid;
    direct_base = base;
    direct_block.delete();
    direct_seed = 32'h1234_5678;
    direct_pull_word = -1;
    @(negedge rx_clk);
    direct_next = 0;
    direct_on = 1;
  endtask

  // ENGINE STAND-IN
  longint decode_due [$];
  bit     decode_verdict [$];
  bit     force_uncorrectable = 0;
  bit     scripted_verdicts [$];      // verdicts for the next decode records, 1 uncorrectable
  int     verdicts_corrected = 0;
  int     verdicts_uncorrectable = 0;

  always @(posedge core_clk) begin
    dec_valid <= 1'b0;
    if (decode_due.size() > 0 && decode_due[0] <= cycle) begin
      dec_valid <= 1'b1;
      dec_uncorrectable <= decode_verdict[0];
      if (decode_verdict[0]) begin
        verdicts_uncorrectable++;
      end else begin
        verdicts_corrected++;
      end
      void'(decode_due.pop_front());
      void'(decode_verdict.pop_front());
    end
    if (!core_rst_n) begin
      decode_due.delete();
      decode_verdict.delete();
    end
  end

  // RECEIVE CHECKS
  logic [149:0] rx_block [64];
  longint       rx_cycle [64];
  int           rx_match [64];
  bit           rx_present [64];
  int           rx_index = 0;
  bit           rx_synced = 0;
  bit           check_data = 0;
  bit           expect_lock = 0;
  longint       last_rxb_cycle = -1;
  int           next_rxb_addr = -1;
  int           min_spacing = 1000;
  int           blocks_received = 0;
  int           blocks_matched = 0;
  int           blocks_flipped = 0;
  int           records = 0;
  int           records_clean = 0;
  int           records_decode = 0;
  int           records_header = 0;
  int           known_checks = 0;
  int           known_nonzero = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           lock_losses = 0;
  bit           timeout_seen = 0;

  function automatic int bit_count(logic [149:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 150; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic void receive_block();
    int found;
    int address;
    address = int'(rxb_addr);
    blocks_received++;
    if (last_rxb_cycle >= 0) begin
      if (cycle - last_rxb_cycle < 4) begin
        fail($sformatf("rxb_valid only %0d cycles after the previous block", cycle - last_rxb_cycle));
      end
      if (cycle - last_rxb_cycle < min_spacing) begin
        min_spacing = int'(cycle - last_rxb_cycle);
      end
    end
    last_rxb_cycle = cycle;
    if (next_rxb_addr >= 0 && address != next_rxb_addr) begin
      fail($sformatf("rxb_addr %0d, expected %0d", address, next_rxb_addr));
    end
    next_rxb_addr = (address + 1) % 64;
    rx_block[address] = rxb_data;
    rx_cycle[address] = cycle;
    rx_present[address] = 1;
    rx_match[address] = -1;

    if (!rx_synced) begin
      for (int i = rx_index; i < tx_list.size(); i++) begin
        if (tx_list[i] == rxb_data) begin
          rx_synced = 1;
          rx_index = i;
          break;
        end
      end
    end
    if (!rx_synced) begin
      return;
    end
    if (rx_index < tx_list.size() && rxb_data == tx_list[rx_index]) begin
      rx_match[address] = rx_index;
      rx_index++;
      blocks_matched++;
    end else if (rxb_data[129:0] == IDLE_BLOCK_A[129:0] || rxb_data[129:0] == IDLE_BLOCK_B[129:0]) begin
      found = 0;
    end else if (rx_index < tx_list.size() && flips_in_flight && bit_count(rxb_data ^ tx_list[rx_index]) == 1) begin
      rx_index++;
      blocks_flipped++;
    end else begin
      if (check_data) begin
        fail("received block matches no transmitted block");
      end
      rx_synced = 0;
    end
  endfunction

  function automatic void receive_record();
    int a;
    int b;
    int age;
    int latency;
    logic [39:0] expected;
    logic [1:0] kind;
    a = int'(syn_addr);
    b = (a + 1) % 64;
    records++;
    if (!rx_present[a] || !rx_present[b] || rx_cycle[b] >= cycle || rx_cycle[a] >= rx_cycle[b]) begin
      fail($sformatf("syn_ record for address %0d before both of its blocks", a));
      return;
    end
    latency = int'(cycle - rx_cycle[b]);
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;
    age = int'(cycle - rx_cycle[a]);
    age = (age > 127) ? 127 : age;
    if (int'(syn_age) != age) begin
      fail($sformatf("syn_age %0d, expected %0d", syn_age, age));
    end
    expected = syndromes(rx_block[a], rx_block[b]);
    if (syn_syndrome != expected) begin
      fail($sformatf("syn_syndrome %h, bench computes %h", syn_syndrome, expected));
    end
    if (syn_header != {rx_block[b][1:0], rx_block[a][1:0]}) begin
      fail("syn_header differs from the received headers");
    end
    if (expected != '0) begin
      kind = 2'b01;
    end else if (header_valid(rx_block[a][1:0]) && header_valid(rx_block[b][1:0])) begin
      kind = 2'b00;
    end else begin
      kind = 2'b10;
    end
    if (syn_kind != kind) begin
      fail($sformatf("syn_kind %b, expected %b", syn_kind, kind));
    end
    if (rx_match[a] >= 0 && rx_match[b] == rx_match[a] + 1) begin
      if (!tx_is_a[rx_match[a]]) begin
        fail("codeword paired from block B of one codeword and block A of the next");
      end else begin
        known_checks++;
        if (tx_known[rx_match[a]] != '0) begin
          known_nonzero++;
        end
        if (syn_syndrome != tx_known[rx_match[a]]) begin
          fail($sformatf("syndromes %h, injected error gives %h", syn_syndrome, tx_known[rx_match[a]]));
        end
      end
      if (rx_block[b][129:0] == IDLE_BLOCK_B[129:0]) begin
        timeout_seen = 1;
      end
    end
    // The gearbox sends idle blocks only as whole idle codewords
    if (rx_match[a] < 0 && rx_match[b] < 0
        && (rx_block[a][129:0] == IDLE_BLOCK_A[129:0]) != (rx_block[b][129:0] == IDLE_BLOCK_B[129:0])) begin
      fail("idle block paired with a link-layer block");
    end
    if (rx_match[a] >= 0 && rx_match[b] < 0 && rx_block[b][129:0] == IDLE_BLOCK_B[129:0]
        && tx_list[rx_match[a] + 1][129:0] != IDLE_BLOCK_B[129:0]) begin
      fail("codeword split by an idle block B");
    end
    case (syn_kind)
      2'b00: records_clean++;
      2'b01: records_decode++;
      default: records_header++;
    endcase
    if (syn_kind == 2'b01) begin
      decode_due.push_back(cycle + DECODE_LATENCY);
      if (scripted_verdicts.size() > 0) begin
        decode_verdict.push_back(scripted_verdicts.pop_front());
      end else begin
        decode_verdict.push_back(force_uncorrectable || !single_error_correctable(syn_syndrome));
      end
    end
  endfunction

  // Outputs are judged only once the core reset has acted
  bit reset_seen = 0;
  int blocks_since_block_lock = 0;
  bit codeword_lock_before = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && cycle > 2) begin
      reset_seen = 1;
    end
  end

  always @(posedge core_clk) begin
    if (reset_seen && rxb_valid) begin
      receive_block();
    end
    if (syn_valid && reset_seen) begin
      receive_record();
    end
    if (sts_lock_loss && reset_seen) begin
      lock_losses++;
    end
    // Codeword lock needs four clean codewords, eight blocks at the least
    if (!sts_block_lock) begin
      blocks_since_block_lock = 0;
    end else if (rxb_valid) begin
      blocks_since_block_lock++;
    end
    if (reset_seen && sts_codeword_lock && !codeword_lock_before
        && blocks_since_block_lock < 2 * CODEWORD_LOCK_COUNT) begin
      fail($sformatf("codeword lock after %0d blocks", blocks_since_block_lock));
    end
    codeword_lock_before = sts_codeword_lock;
    if (expect_lock && !sts_codeword_lock) begin
      fail("codeword lock dropped");
      expect_lock = 0;
    end
    if (!sts_block_lock) begin
      rx_synced = 0;
    end
  end

  // Blocks of the directed stream are checked in order from direct_expect on
  bit           direct_check = 0;
  int           direct_expect = 0;
  longint       direct_seen [int];
  bit           direct_locked [int];
  logic [149:0] last_rxb_data;
  int           last_rxb_addr = -1;

  always @(posedge core_clk) begin
    if (reset_seen && rxb_valid) begin
      last_rxb_data = rxb_data;
      last_rxb_addr = int'(rxb_addr);
      if (direct_check) begin
        if (direct_expect < direct_block.size() && rxb_data == direct_block[direct_expect]) begin
          direct_seen[direct_expect] = cycle;
          direct_locked[direct_expect] = sts_codeword_lock;
          direct_expect++;
        end else begin
          fail($sformatf("block %0d of the directed stream not received", direct_expect));
          direct_check = 0;
        end
      end
    end
  end

  // RESET CHECKS
  // Outputs must be quiet from a few cycles after a reset is asserted
  int core_reset_cycles = 0;
  int rx_reset_cycles = 0;
  int tx_reset_cycles = 0;

  // The tx_clk side leaves reset at least two tx_clk cycles after a release,
  // so sts_tx_active must not rise within four core cycles of one
  int since_tx_release = 100;

  always @(posedge core_clk) begin
    since_tx_release = (core_rst_n && tx_rst_n) ? since_tx_release + 1 : 0;
    if (core_rst_n && tx_rst_n && sts_tx_active && since_tx_release <= 4) begin
      fail("sts_tx_active before the tx_clk side is out of reset");
    end
  end

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    rx_reset_cycles = rx_rst_n ? 0 : rx_reset_cycles + 1;
    tx_reset_cycles = tx_rst_n ? 0 : tx_reset_cycles + 1;
    if (core_reset_cycles > 2 || rx_reset_cycles > 5) begin
      if (rxb_valid || syn_valid || sts_block_lock || sts_codeword_lock || sts_lock_loss) begin
        fail("receive outputs active during a receive reset");
      end
    end
    if (core_reset_cycles > 2 || tx_reset_cycles > 5) begin
      if (txb_ready || sts_tx_active) begin
        fail("transmit port ready during a transmit reset");
      end
    end
  end

  // SEQUENCE
  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lock(string step, int limit);
    int waited;
    waited = 0;
    while (!sts_codeword_lock) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no codeword lock within %0d cycles", step, limit));
        return;
      end
    end
    $display("%s: codeword lock after %0d cycles", step, waited);
    run_cycles(200);
    check_data = 1;
    expect_lock = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    @(posedge core_clk);
    wait (!txb_valid);
  endtask

  task automatic send_blocks(int count);
    int target;
    target = accepted_blocks + count;
    send_count = count;
    wait (accepted_blocks == target);
  endtask

  // Leaves no block A waiting in the encoder
  task automatic stop_on_codeword();
    stop_traffic();
    if (pending_a_valid) begin
      send_blocks(1);
    end
  endtask

  task automatic wait_block(string step, int limit);
    int count;
    count = blocks_received;
    for (int i = 0; i < limit && blocks_received == count; i++) begin
      @(posedge core_clk);
    end
    if (blocks_received == count) begin
      fail($sformatf("%s: no block within %0d cycles", step, limit));
    end
  endtask

  task automatic pulse_rx_reset();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  // Codeword lock model: four clean codewords in a row, and a failed
  // codeword makes its block B the next block A
  function automatic bit direct_clean(int a);
    direct_extend(a + 2);
    return syndromes(direct_block[a], direct_block[a + 1]) == '0
        && header_valid(direct_block[a][1:0]) && header_valid(direct_block[a + 1][1:0]);
  endfunction

  function automatic int acquiring_block(int start);
    int a;
    int good;
    a = start;
    good = 0;
    while (good < 4 && a < start + 40) begin
      if (direct_clean(a)) begin
        good++;
        a += 2;
      end else begin
        good = 0;
        a += 1;
      end
    end
    return a - 1;
  endfunction

  initial begin
    int records_before;
    int losses_before;
    int verdicts_before;
    int matched_before;
    int data_before;
    int boundary;
    int release_word;
    int address_before;
    longint found;
    longint first_bit;
    int lock_block;
    int acquire;
    int corrupt;
    build_field();

    // Start from reset, then lock
    run_cycles(48);
    core_rst_n = 1'b1;
    run_cycles(3);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    // Offers start while the transmit path is still in reset, where none may be taken
    traffic_on = 1;
    wait_lock("start", 12000);

    // Clean traffic
    records_before = records;
    run_cycles(1500);
    if (records - records_before < 80 || records_decode != 0 || records_header != 0) begin
      fail($sformatf("clean traffic gave %0d records, %0d decode, %0d header faults",
                     records - records_before, records_decode, records_header));
    end

    // Known errors in the FEC field of 24 codewords
    verdicts_before = verdicts_corrected;
    error_codewords = 24;
    run_cycles(1500);
    if (known_nonzero < 15 || verdicts_corrected - verdicts_before < 15) begin
      fail($sformatf("known errors: %0d checked, %0d corrected", known_nonzero, verdicts_corrected - verdicts_before));
    end

    // Invalid headers under zero syndromes
    records_before = records_header;
    header_codewords = 3;
    run_cycles(200);
    if (records_header - records_before != 3) begin
      fail($sformatf("%0d header-fault records for 3 codewords with an invalid header", records_header - records_before));
    end

    // Single bit errors anywhere in the stream
    flips_on = 1;
    flips_in_flight = 1;
    run_cycles(2500);
    flips_on = 0;
    run_cycles(200);
    flips_in_flight = 0;
    $display("bit flips: %0d sent, %0d blocks hit", flips_sent, blocks_flipped);
    if (blocks_flipped < 20) begin
      fail("too few blocks carried a bit flip");
    end

    // No records while rx_enable is 0
    cfg_rx_enable = 1'b0;
    run_cycles(30);
    records_before = records;
    run_cycles(400);
    if (records != records_before) begin
      fail("syn_ records sent with rx_enable 0");
    end
    cfg_rx_enable = 1'b1;
    run_cycles(200);
    if (records == records_before) begin
      fail("no syn_ records after rx_enable returned");
    end

    // Two codewords without parity
    stop_on_codeword();
    run_cycles(20);
    cfg_tx_enable = 1'b0;
    send_blocks(4);
    run_cycles(4);
    cfg_tx_enable = 1'b1;
    traffic_on = 1;
    run_cycles(600);

    // Odd block: the encoder closes the codeword with idle block B
    stop_on_codeword();
    send_blocks(1);
    run_cycles(80);
    traffic_on = 1;
    run_cycles(400);
    if (idle_completions != 1 || !timeout_seen) begin
      fail($sformatf("pair timeout: %0d bench completions, idle block B received %0d", idle_completions, timeout_seen));
    end

    // Seven uncorrectable verdicts keep the lock, and so do two runs of five
    // split by a corrected verdict
    losses_before = lock_losses;
    scripted_verdicts = '{1, 1, 1, 1, 1, 1, 1};
    error_codewords = 7;
    run_cycles(300);
    scripted_verdicts = '{1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1};
    error_codewords = 11;
    run_cycles(400);
    if (lock_losses != losses_before || scripted_verdicts.size() != 0) begin
      fail("lock lost without eight uncorrectable verdicts in a row");
    end

    // A run of uncorrectable verdicts loses lock, then lock returns
    expect_lock = 0;
    check_data = 0;
    force_uncorrectable = 1;
    error_codewords = 40;
    run_cycles(400);
    force_uncorrectable = 0;
    error_codewords = 0;
    if (lock_losses != losses_before + 1) begin
      fail($sformatf("%0d lock losses after a run of uncorrectable codewords", lock_losses - losses_before));
    end
    wait_lock("after lock loss", 12000);

    // Receive reset in mid-traffic
    expect_lock = 0;
    losses_before = lock_losses;
    @(posedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    if (sts_codeword_lock || sts_block_lock) begin
      fail("lock held through a receive reset");
    end
    wait_lock("after rx reset", 12000);
    if (lock_losses != losses_before) begin
      fail("receive reset counted as a lock loss");
    end

    // Transmit reset in mid-traffic
    expect_lock = 0;
    check_data = 0;
    @(posedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (8) @(posedge tx_clk);
    tx_rst_n = 1'b1;
    wait (sts_tx_active);
    // The restarted gearbox usually moves the block grid, and lock then goes
    // through uncorrectable verdicts, but it may also survive.
    for (int i = 0; i < 1000 && sts_codeword_lock; i++) begin
      @(posedge core_clk);
    end
    wait_lock("after tx reset", 12000);

    // Core reset in mid-traffic
    expect_lock = 0;
    check_data = 0;
    @(posedge core_clk);
    core_rst_n = 1'b0;
    traffic_on = 0;
    cfg_tx_enable = 1'b0;
    run_cycles(48);
    next_rxb_addr = 0;
    last_rxb_cycle = -1;
    core_rst_n = 1'b1;
    traffic_on = 1;

    // Without parity no codeword locks. An invalid header first drops block
    // lock and slips, so the search goes round the other offsets.
    wait (sts_block_lock);
    header_codewords = 1;
    for (int i = 0; i < 1000 && sts_block_lock; i++) begin
      @(posedge core_clk);
    end
    for (int i = 0; i < 600; i++) begin
      @(posedge core_clk);
      if (sts_block_lock) begin
        fail("block lock back at once after an invalid header: no slip");
        break;
      end
    end

    // Then the codeword search limit drops block lock
    wait (sts_block_lock);
    for (int i = 0; i < 1000 && sts_block_lock; i++) begin
      @(posedge core_clk);
    end
    if (sts_block_lock || sts_codeword_lock) begin
      fail("codeword search limit did not drop block lock");
    end
    stop_on_codeword();
    cfg_tx_enable = 1'b1;
    traffic_on = 1;
    wait_lock("after core reset", 12000);
    run_cycles(500);

    // tx_enable is taken with block A, so a change before block B arrives
    // leaves the codeword as it was started
    stop_on_codeword();
    run_cycles(200);
    matched_before = blocks_matched;
    for (int enable = 0; enable < 2; enable++) begin
      @(negedge core_clk);
      cfg_tx_enable = 1'(enable);
      send_blocks(1);
      repeat (3) @(negedge core_clk);
      cfg_tx_enable = !cfg_tx_enable;
      run_cycles(10);
      send_blocks(1);
    end
    @(negedge core_clk);
    cfg_tx_enable = 1'b1;
    run_cycles(300);
    if (blocks_matched - matched_before != 4) begin
      fail($sformatf("tx_enable changed between blocks A and B: %0d of 4 blocks received as sent",
                     blocks_matched - matched_before));
    end

    // Isolated codewords offered at every core cycle over more than two
    // codeword intervals after a codeword boundary at the serializer. At some
    // of them the FIFO shows block A alone at a boundary, and the gearbox must
    // then send the idle codeword and never start block A by itself.
    data_before = tx_codewords_data;
    for (int delay = 0; delay < 32; delay++) begin
      run_cycles(60);
      boundary = tx_boundaries;
      wait (tx_boundaries != boundary);
      repeat (delay + 1) @(negedge core_clk);
      send_blocks(2);
    end
    run_cycles(100);
    $display("serializer: %0d idle and %0d data codewords checked", tx_codewords_idle, tx_codewords_data);
    if (tx_codewords_data - data_before != 32) begin
      fail($sformatf("%0d of 32 isolated codewords whole at the serializer", tx_codewords_data - data_before));
    end

    // Block lock on the 32nd valid header after a receive reset. In the grid
    // stream every block is valid, so the first block at rxb_ is the 32nd
    // block taken, 31 blocks after the first word read.
    expect_lock = 0;
    check_data = 0;
    start_direct(1, 0);
    pulse_rx_reset();
    release_word = direct_next;
    wait_block("block lock count", 2000);
    found = -1;
    for (longint p = 40 * longint'(direct_next); p >= 40 * longint'(direct_next - 60) && found < 0; p -= 10) begin
      if (direct_window(p) == last_rxb_data) begin
        found = p;
      end
    end
    first_bit = found - 150 * 31;
    $display("block lock: first block at rxb_ starts at stream bit %0d, 31 blocks earlier is %0d (word %0d, release at word %0d)",
             found, first_bit, first_bit / 40, release_word);
    if (found < 0 || first_bit % 40 != 0 || first_bit / 40 < release_word || first_bit / 40 > release_word + 8) begin
      fail("block lock not taken on the 32nd valid header after the first word");
    end

    // A receive reset whose first cycle meets a block on its way to rxb_
    // drops that block, and the next block takes its address. The reset is
    // moved over eight cycles after a block, which covers block spacings of
    // four to eleven cycles.
    for (int delay = 0; delay < 8; delay++) begin
      wait (sts_block_lock);
      wait_block("receive reset sweep", 100);
      wait_block("receive reset sweep", 100);
      repeat (delay + 1) @(negedge core_clk);
      rx_rst_n = 1'b0;
      repeat (8) @(negedge rx_clk);
      address_before = last_rxb_addr;
      rx_rst_n = 1'b1;
      wait_block("receive reset sweep", 2000);
      if (last_rxb_addr != (address_before + 1) % 64) begin
        fail($sformatf("receive reset %0d cycles after a block: rxb_addr %0d after %0d",
                       delay + 3, last_rxb_addr, address_before));
      end
    end

    // Codeword lock is taken on block K (a block B) while block K+1, with an
    // invalid header, follows four cycles behind. The pairing is moved by a
    // failed codeword when needed so that block K+1 ends three words after
    // block K, and the recovered clock is then pulled in over those words.
    losses_before = lock_losses;
    start_direct(0, 25);
    pulse_rx_reset();
    wait_block("header race", 20000);
    lock_block = -1;
    for (int j = 0; j < direct_block.size() && lock_block < 0; j++) begin
      if (direct_block[j] == last_rxb_data) begin
        lock_block = j;
      end
    end
    if (lock_block < 0) begin
      fail("header race: block lock away from the block grid");
    end else begin
      acquire = acquiring_block(lock_block);
      if (completion_word(acquire + 1) - completion_word(acquire) != 3) begin
        corrupt = lock_block + 4 + lock_block % 2;
        direct_extend(corrupt + 1);
        direct_block[corrupt][130] = !direct_block[corrupt][130];
        acquire = acquiring_block(lock_block);
      end
      if (completion_word(acquire + 1) - completion_word(acquire) != 3
          || 40 * longint'(direct_next) >= direct_base + 150 * longint'(lock_block + 4)) begin
        fail("header race: stream could not be arranged");
      end
      direct_extend(acquire + 2);
      direct_block[acquire + 1][1:0] = 2'b00;
      direct_pull_word = completion_word(acquire);
      direct_expect = lock_block + 1;
      direct_check = 1;
      for (int i = 0; i < 1000 && direct_check && !direct_seen.exists(acquire + 1); i++) begin
        @(posedge core_clk);
      end
      if (!direct_seen.exists(acquire + 1) || !direct_locked[acquire + 1] || direct_locked[acquire]) begin
        fail("header race: codeword lock not taken on block K with block K+1 received");
      end else begin
        $display("header race: lock on block %0d after block lock on %0d, block K+1 %0d cycles behind",
                 acquire, lock_block, direct_seen[acquire + 1] - direct_seen[acquire]);
        if (direct_seen[acquire + 1] - direct_seen[acquire] != 4) begin
          fail("header race: block K+1 not four cycles behind block K");
        end
      end
      run_cycles(400);
      if (!direct_check || direct_expect < acquire + 40 || !sts_codeword_lock || lock_losses != losses_before) begin
        fail($sformatf("header race: lock or alignment lost after block %0d (%0d blocks in order, %0d lock losses)",
                       acquire, direct_expect - acquire - 1, lock_losses - losses_before));
      end
    end
    direct_check = 0;

    $display("blocks received %0d, matched %0d, flipped %0d, minimum spacing %0d cycles",
             blocks_received, blocks_matched, blocks_flipped, min_spacing);
    $display("records %0d: clean %0d, decode %0d, header %0d; known-error checks %0d (%0d nonzero)",
             records, records_clean, records_decode, records_header, known_checks, known_nonzero);
    $display("verdicts corrected %0d, uncorrectable %0d, lock losses %0d",
             verdicts_corrected, verdicts_uncorrectable, lock_losses);
    $display("rxb_valid of block B to syn_valid: %0d to %0d cycles", latency_min, latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
