// Smoke testbench of the UDP streamer, decoding frames at the RGMII pads.
`timescale 1ps/1ps
module tb_udp_tx;
  import jc_pkg::*;
  import jc_out_pkg::*;

  // CLOCKS AND DUT
  logic est_clk   = 1'b0;
  logic eth_clk   = 1'b0;
  logic eth_clk90 = 1'b0;
  logic est_rst_n = 1'b0;
  logic eth_rst_n = 1'b0;

  always #5425 est_clk = ~est_clk;     // 92.16 MHz
  always #4000 eth_clk = ~eth_clk;     // 125 MHz
  always @(eth_clk) eth_clk90 <= #2000 eth_clk;

  dfr_bus_t   dfr = '0;
  est_rec_t   rec = '0;
  logic       rec_valid = 1'b0;
  udp_cfg_t   cfg = UDP_CFG_DEFAULT;
  udp_stat_t  stat;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  jc_udp_tx dut (
    .est_clk(est_clk), .est_rst_n(est_rst_n), .dfr(dfr), .rec(rec), .rec_valid(rec_valid),
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .eth_rst_n(eth_rst_n), .cfg(cfg), .stat(stat),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // MODEL
  typedef logic [191:0] record_bytes_t;

  typedef struct {
    frame_hdr_t  hdr;
    logic [95:0] rows[256];
    int          parts_seen;
  } window_t;

  record_bytes_t records_expected[$];
  window_t       windows[int];         // by the counter of part 0
  int            raw_counter_model = 0;
  int            errors = 0;
  int            frames_good = 0;
  int            frames_cut = 0;
  int            est_packets = 0;
  int            raw_packets = 0;
  int            records_seen = 0;
  int            records_offered = 0;
  int            records_refused = 0;
  int            records_skipped = 0;
  int            est_gaps = 0;
  int            est_missing = 0;
  int            first_refusal = -1;
  int            raw_windows_missing = 0;
  int            last_est_counter = -1;
  int            last_raw_counter = -1;
  int            min_gap = 1000;
  bit            allow_cut = 1'b0;
  time           first_record_time = 0;
  time           last_est_start = 0;
  int            last_est_records = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [31:0] crc32(input byte unsigned data[$], input int first, input int count);
    logic [31:0] c = '1;
    for (int k = first; k < first + count; k++) begin
      c ^= 32'(data[k]);
      for (int i = 0; i < 8; i++) c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'h0);
    end
    return ~c;
  endfunction

  function automatic record_bytes_t record_bytes(input est_rec_t r);
    return {1'b0, r.carrier, r.chain, r.flags, r.event_id, r.gain, r.phase, r.delay,
            r.cor_gain, r.cor_phase, r.cor_delay, r.lag, r.p_exp, r.skipped, r.p_diag_max};
  endfunction

  // RGMII DECODER
  // TXC rises in the middle of the low nibble and falls in the middle of the
  // high nibble.
  byte unsigned frame[$];
  logic [3:0]   low_nibble;
  logic         ctl_rise;
  int           idle_bytes = 1000;
  time          frame_start;
  udp_cfg_t     frame_cfg;             // settings when the frame began at the pads

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    ctl_rise   = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (ctl_rise !== rgmii_tx_ctl && eth_rst_n) fail("TX_CTL differs between edges");
    if (ctl_rise === 1'b1) begin
      if (frame.size() == 0) begin
        frame_start = $time;
        frame_cfg   = cfg;
        if (idle_bytes < 12 && idle_bytes < 1000) fail($sformatf("gap of %0d bytes", idle_bytes));
        if (idle_bytes < min_gap) min_gap = idle_bytes;
      end
      frame.push_back({rgmii_txd, low_nibble});
    end else begin
      if (frame.size() != 0) begin
        check_frame();
        frame.delete();
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  function automatic int word16(input int at);
    return (int'(frame[at]) << 8) | int'(frame[at+1]);
  endfunction

  task automatic check_frame();
    int n = frame.size();
    int ip_length;
    int udp_length;
    int payload;
    int counter;
    int sum;
    logic [31:0] fcs;

    // Preamble, SFD and FCS
    for (int k = 0; k < 7; k++) if (frame[k] != 8'h55) begin fail("preamble"); break; end
    if (n < 8 + 64 || frame[7] != 8'hD5) begin
      if (!allow_cut) fail($sformatf("short or unaligned frame of %0d bytes", n));
      frames_cut++;
      return;
    end
    fcs = {frame[n-1], frame[n-2], frame[n-3], frame[n-4]};
    if (fcs != crc32(frame, 8, n - 12)) begin
      if (!allow_cut) fail("FCS");
      frames_cut++;
      return;
    end
    frames_good++;

    // Ethernet
    for (int k = 0; k < 6; k++) begin
      if (frame[8+k]  != frame_cfg.dst_mac[47-8*k -: 8]) fail("destination MAC");
      if (frame[14+k] != frame_cfg.src_mac[47-8*k -: 8]) fail("source MAC");
    end
    if (word16(20) != 16'h0800) fail("EtherType");

    // IPv4
    ip_length = word16(24);
    if (frame[22] != 8'h45 || frame[23] != 8'h00) fail("version, IHL or DSCP");
    if (ip_length != n - 8 - 14 - 4) fail($sformatf("IPv4 length %0d for %0d bytes", ip_length, n));
    if (word16(26) != 0) fail("identification");
    if (word16(28) != 16'h4000) fail("flags and fragment offset");
    if (frame[30] != 8'd64 || frame[31] != 8'd17) fail("TTL or protocol");
    sum = 0;
    for (int k = 0; k < 20; k += 2) sum += word16(22 + k);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    if (sum != 16'hFFFF) fail("IPv4 header checksum");
    for (int k = 0; k < 4; k++) begin
      if (frame[34+k] != frame_cfg.src_ip[31-8*k -: 8]) fail("source IP");
      if (frame[38+k] != frame_cfg.dst_ip[31-8*k -: 8]) fail("destination IP");
    end

    // UDP and DROP
    udp_length = word16(46);
    if (word16(42) != frame_cfg.src_port) fail("source port");
    if (udp_length != ip_length - 20) fail("UDP length");
    if (word16(48) != 0) fail("UDP checksum");
    payload = udp_length - 8;
    if (frame[50] != 8'h00) fail("DROP flags");
    counter = (int'(frame[51]) << 16) | (int'(frame[52]) << 8) | int'(frame[53]);

    if (word16(44) == frame_cfg.est_port) check_estimates(payload, counter);
    else if (word16(44) == frame_cfg.raw_port) check_raw(payload, counter);
    else fail("destination port");
  endtask

  task automatic check_estimates(input int payload, input int counter);
    int count = (payload - 4) / 24;
    record_bytes_t got;

    est_packets++;
    if ((payload - 4) % 24 != 0 || count < 1 || count > 32) begin
      fail($sformatf("estimate payload of %0d bytes", payload));
      return;
    end
    if (last_est_counter >= 0 && counter != ((last_est_counter + 1) & 24'hFFFFFF)) begin
      est_gaps++;
      est_missing += counter - last_est_counter - 1;
    end
    if (last_est_counter >= 0 && counter == last_est_counter) fail("estimate counter repeated");
    last_est_counter = counter;
    last_est_start   = frame_start;
    last_est_records = count;

    for (int r = 0; r < count; r++) begin
      for (int k = 0; k < 24; k++) got[191-8*k -: 8] = frame[54 + 24*r + k];

      // Records of dropped packets are skipped
      while (records_expected.size() != 0 && records_expected[0] != got) begin
        void'(records_expected.pop_front());
        records_skipped++;
      end
      if (records_expected.size() == 0) begin
        fail($sformatf("estimate record never offered, counter %0d record %0d of %0d", counter, r, count));
        return;
      end
      void'(records_expected.pop_front());
      records_seen++;
    end
  endtask

  task automatic check_raw(input int payload, input int counter);
    int part = frame[55];
    int base = counter - part;

    raw_packets++;
    if (payload != 784) fail($sformatf("raw payload of %0d bytes", payload));
    if (last_raw_counter >= 0 && counter <= last_raw_counter) fail("raw counter did not advance");
    last_raw_counter = counter;
    if (!windows.exists(base)) begin
      fail($sformatf("raw packet with counter %0d and part %0d has no window", counter, part));
      return;
    end
    if (windows[base].parts_seen != part) fail("raw parts out of order");
    windows[base].parts_seen++;

    begin
      frame_hdr_t h = windows[base].hdr;
      if (frame[54] != {1'b0, h.carrier, h.chain}) fail("window chain");
      if (word16(56) != h.event_id) fail("window event");
      if (frame[58] != 8'(h.slot) || frame[59] != 8'(h.symbol)) fail("window slot or symbol");
      if (word16(60) != 16'(h.sfn) || word16(62) != 16'(h.offset)) fail("window frame number or offset");
      if (word16(64) != 0) fail("window reserved bytes");
    end

    for (int r = 0; r < 64; r++) begin
      logic [95:0] row = windows[base].rows[64*part + r];
      for (int k = 0; k < 12; k++)
        if (frame[66 + 12*r + k] != row[95-8*k -: 8]) begin
          fail($sformatf("raw pair byte, part %0d row %0d", part, r));
          return;
        end
    end
  endtask

  // STREAM ALTERNATION
  // When both streams wait at a packet choice, the sender takes the other
  // stream than last time.
  int  alternations = 0;
  bit  last_raw = 1'b0;

  always @(posedge eth_clk)
    if (eth_rst_n && dut.sender.phase == dut.sender.IDLE &&
        (dut.sender.take_raw || dut.sender.take_est)) begin
      if (!dut.est_empty && !dut.raw_empty) begin
        alternations++;
        if (dut.sender.take_raw == last_raw) fail("same stream twice while both waited");
      end
      last_raw = dut.sender.take_raw;
    end

  // DRIVERS
  // Every input changes on the falling edge of est_clk.
  task automatic offer_record();
    est_rec_t r;
    r = est_rec_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    @(negedge est_clk);
    rec       = r;
    rec_valid = 1'b1;
    if (est_rst_n && dut.est_enable) begin
      records_offered++;
      if (dut.est_pack.queue_full) records_refused++;
      else begin
        if (records_expected.size() == 0) first_record_time = $time;
        records_expected.push_back(record_bytes(r));
      end
    end
    @(negedge est_clk);
    rec_valid = 1'b0;
  endtask

  task automatic send_frame(input int chain, input int event_id, input bit ok);
    window_t     w;
    frame_hdr_t  h;
    bit          copied;
    h = frame_hdr_t'({$urandom, $urandom});
    h.chain    = 5'(chain);
    h.carrier  = 2'b00;
    h.event_id = 16'(event_id);

    @(negedge est_clk);
    dfr       = '0;
    dfr.start = 1'b1;
    dfr.hdr   = h;
    copied    = est_rst_n && dut.raw_enable && chain == int'(dut.raw_chain);
    @(negedge est_clk);
    dfr.start = 1'b0;
    for (int r = 0; r < 256; r++) begin
      dfr.row_valid = 1'b1;
      dfr.row       = 8'(r);
      dfr.ref_row   = {$urandom, $urandom};
      dfr.fb_row    = {$urandom, $urandom};
      w.rows[r]     = {dfr.fb_row[23:0], dfr.ref_row[23:0], dfr.fb_row[47:24], dfr.ref_row[47:24]};
      @(negedge est_clk);
    end
    dfr.row_valid = 1'b0;
    dfr.done      = 1'b1;
    dfr.ok        = ok;
    if (copied && ok && est_rst_n) begin
      w.hdr        = h;
      w.parts_seen = 0;
      windows[raw_counter_model] = w;
      raw_counter_model += 4;
    end
    @(negedge est_clk);
    dfr.done = 1'b0;
    dfr.ok   = 1'b0;
    repeat (6) @(negedge est_clk);
  endtask

  task automatic send_event(input int event_id, input int bad_chain);
    for (int c = 0; c < 32; c++) send_frame(c, event_id, c != bad_chain);
  endtask

  task automatic wait_quiet(input int microseconds);
    #(microseconds * 1us);
  endtask

  function automatic int windows_unsent();
    int missing = 0;
    foreach (windows[k]) if (windows[k].parts_seen == 0) missing++;
    return missing;
  endfunction

  // SETTINGS MONITOR
  // During the reset sweep every value on the est_clk side must be one the
  // eth_clk side offered, or the reset value while est_clk is in reset.
  bit       settings_sweep   = 1'b0;
  int       settings_pending = 0;
  int       settings_bad     = 0;
  logic [6:0] settings_seen  = '0;

  always @(posedge est_clk) if (settings_sweep) begin
    if ({dut.est_enable, dut.raw_enable, dut.raw_chain} != settings_seen) begin
      settings_seen = {dut.est_enable, dut.raw_enable, dut.raw_chain};
      if (!(settings_seen == 7'h6A || settings_seen == 7'h75 || (settings_seen == '0 && !dut.settings.dst_live))) begin
        settings_bad++;
        fail($sformatf("est_clk side took settings 0x%02x, which the eth_clk side never offered", settings_seen));
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($urandom(11));
    cfg.est_enable = 1'b1;
    cfg.raw_enable = 1'b1;
    cfg.raw_chain  = 5'd5;
    cfg.dst_mac    = 48'h0A_1B_2C_3D_4E_5F;
    repeat (5) @(posedge est_clk);
    est_rst_n = 1'b1;
    eth_rst_n = 1'b1;
    repeat (40) @(posedge est_clk);

    // Events with records, one bad frame of the chosen chain
    fork
      for (int e = 0; e < 3; e++) send_event(100 + e, e == 1 ? 5 : -1);
      for (int i = 0; i < 96; i++) begin
        offer_record();
        repeat (200) @(negedge est_clk);
      end
    join
    wait_quiet(150);
    $display("events: good frames %0d, estimate packets %0d, raw packets %0d, records %0d",
             frames_good, est_packets, raw_packets, records_seen);
    if (raw_packets != 8) fail($sformatf("%0d raw packets for two good windows", raw_packets));
    if (records_expected.size() != 0) fail("records left unsent");

    // Flush after 100 us
    offer_record();
    repeat (3) begin
      repeat (50) @(negedge est_clk);
      offer_record();
    end
    wait_quiet(120);
    begin
      automatic time latency = last_est_start - first_record_time;
      $display("flush: %0d records sent %0t after the first", last_est_records, latency);
      if (last_est_records != 4) fail("flushed packet does not hold the four records");
      if (latency < 100us || latency > 102us) fail("flush time outside 100 to 102 us");
    end

    // Raw windows back to back, past the two buffers
    for (int i = 0; i < 6; i++) send_frame(5, 200 + i, 1'b1);
    wait_quiet(200);
    raw_windows_missing = windows_unsent();
    $display("raw burst: missing windows %0d, raw_dropped %0d", raw_windows_missing, stat.raw_dropped);
    if (raw_windows_missing == 0) fail("no raw window dropped in the burst");
    if (int'(stat.raw_dropped) != raw_windows_missing) fail("raw_dropped differs from missing windows");

    // Records back to back, past the input queue and the slots. The queue
    // takes 20 before it first refuses.
    wait (dut.est_pack.queue_empty && !dut.est_pack.writing);
    for (int i = 0; i < 60; i++) begin
      @(negedge est_clk);
      rec = est_rec_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      rec_valid = 1'b1;
      records_offered++;
      if (dut.est_pack.queue_full) begin
        if (first_refusal < 0) first_refusal = i;
        records_refused++;
      end else records_expected.push_back(record_bytes(rec));
    end
    if (first_refusal != 20) fail($sformatf("first refusal at record %0d of the burst", first_refusal));
    @(negedge est_clk);
    rec_valid = 1'b0;
    for (int i = 0; i < 400; i++) begin
      offer_record();
      offer_record();
    end
    wait_quiet(300);
    $display("record burst: refused %0d (rec_dropped %0d), estimate packets dropped %0d, gaps %0d, records skipped %0d",
             records_refused, stat.rec_dropped, stat.est_dropped, est_gaps, records_skipped);
    if (records_refused == 0 || int'(stat.rec_dropped) != records_refused) fail("rec_dropped");
    if (stat.est_dropped == 0 || est_gaps == 0) fail("no estimate packet dropped in the burst");

    // Records of packets dropped at the end of the burst never show
    est_missing += int'(dut.est_pack.counter) - 1 - last_est_counter;
    if (est_missing != int'(stat.est_dropped))
      fail($sformatf("%0d estimate counter values missing, est_dropped %0d", est_missing, stat.est_dropped));
    if (last_est_counter != int'(dut.est_pack.counter) - 1) begin
      records_skipped += records_expected.size();
      records_expected.delete();
    end
    if (records_expected.size() != 0) fail("records left unsent");

    // Addresses changed in a frame apply from the next frame
    fork
      begin
        send_frame(5, 250, 1'b1);
        for (int i = 0; i < 40; i++) offer_record();
      end
      begin
        // In the preamble, after the frame has begun at the pads and before
        // the header is loaded in its last cycle
        wait (stat.active);
        wait (frame.size() != 0);
        @(negedge eth_clk);
        if (dut.sender.phase != dut.sender.PREAMBLE || dut.sender.count >= 6'd7)
          fail("address change not in the preamble");
        cfg.dst_mac  = 48'h0A_1B_2C_3D_4E_60;
        cfg.dst_ip   = 32'hC0_A8_02_02;
        cfg.est_port = 16'd50001;
        cfg.raw_port = 16'd50002;
      end
    join
    wait_quiet(150);
    $display("address change: stream alternations seen %0d", alternations);
    if (alternations == 0) fail("streams never both waiting, alternation unchecked");

    // eth_clk reset alone, in a frame
    fork
      begin
        send_frame(5, 300, 1'b1);
        send_frame(5, 301, 1'b1);
      end
      begin
        wait (stat.active);
        #3us;
        allow_cut = 1'b1;
        eth_rst_n = 1'b0;
        #1us;
        @(negedge eth_clk);
        eth_rst_n = 1'b1;
      end
    join
    wait_quiet(100);
    allow_cut = 1'b0;
    $display("eth_clk reset: cut frames %0d", frames_cut);
    if (frames_cut != 1) fail("the frame on the wire was not cut");

    // est_clk reset alone, in a frame, and an offer in the first cycle after it
    fork
      send_frame(5, 400, 1'b1);
      for (int i = 0; i < 40; i++) offer_record();
    join
    wait (stat.active && dut.sender.is_raw);
    #2us;
    allow_cut = 1'b1;
    @(negedge est_clk);
    est_rst_n = 1'b0;
    records_expected.delete();
    windows.delete();
    raw_counter_model = 0;
    last_est_counter  = -1;
    last_raw_counter  = -1;
    #1us;
    @(posedge est_clk);
    #100;
    est_rst_n = 1'b1;
    @(negedge est_clk);
    if (dut.est_enable) fail("estimate stream enabled in the first cycle after the est_clk reset");
    wait_quiet(5);
    allow_cut = 1'b0;
    for (int i = 0; i < 5; i++) offer_record();
    send_frame(5, 500, 1'b1);
    wait_quiet(150);
    if (last_est_counter != 0 || last_raw_counter != 3) fail("counters did not restart at 0");
    if (records_expected.size() != 0) fail("records left unsent after the est_clk reset");

    // Stream settings across resets of either end
    // Each reset starts a little later after the crossing's request rises
    // than the one before, so that the sweep puts one in every est_clk phase
    // of a transfer. The est_clk side may only show what the eth_clk side
    // offered, keeps its settings through an eth_clk reset, and has the new
    // ones within 1 us of either release.
    settings_seen  = {dut.est_enable, dut.raw_enable, dut.raw_chain};
    settings_sweep = 1'b1;
    for (int k = 0; k < 48; k++) begin
      cfg.raw_chain = (k % 2 == 0) ? 5'h0A : 5'h15;
      @(posedge dut.settings.req);
      #(k * 1250);
      if (k % 4 == 3) begin
        est_rst_n = 1'b0;
        #30ns;
        @(posedge est_clk);
        #100;
        est_rst_n = 1'b1;
      end else begin
        if (dut.settings.req_d && !dut.settings.ack) settings_pending++;
        eth_rst_n = 1'b0;
        #30ns;
        @(posedge eth_clk);
        #100;
        eth_rst_n = 1'b1;
      end
      #1us;
      if (dut.raw_chain != cfg.raw_chain || !dut.raw_enable || !dut.est_enable)
        fail($sformatf("settings reset %0d: est_clk side holds chain %0d, enables %0d%0d, 1 us after the release",
                       k, dut.raw_chain, dut.est_enable, dut.raw_enable));
    end
    settings_sweep = 1'b0;
    $display("settings resets: 36 eth_clk, 12 est_clk, %0d eth_clk resets with a request about to be taken, %0d bad values",
             settings_pending, settings_bad);
    if (settings_pending == 0) fail("no eth_clk reset met a request about to be taken");
    wait_quiet(20);

    $display("frames good %0d cut %0d, estimate packets %0d, raw packets %0d, records %0d, smallest gap %0d bytes",
             frames_good, frames_cut, est_packets, raw_packets, records_seen, min_gap);
    $display("stat est_sent %0d raw_sent %0d est_dropped %0d raw_dropped %0d rec_dropped %0d",
             stat.est_sent, stat.raw_sent, stat.est_dropped, stat.raw_dropped, stat.rec_dropped);
    if (errors == 0) $display("PASS tb_udp_tx");
    else             $display("FAIL tb_udp_tx, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_udp_tx, time-out");
    $finish;
  end

endmodule
