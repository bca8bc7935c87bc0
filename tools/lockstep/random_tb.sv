// -----------------------------------------------------------------------------
// random_tb.sv : random traffic, resets and APB for the lockstep check
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module random_tb;

  localparam real CORE_PERIOD  = 8.6956;
  localparam real APB_PERIOD   = 25.0;
  localparam int  LANES        = 4;
  localparam int  LABELS       = 8;
  localparam int  LOADED       = 6;
  localparam int  QUEUE_LOW    = 48;
  localparam int  PHASE_CYCLES = 2500;
  localparam int  CORE_RESET   = 7001;
  localparam int  APB_RESET    = 11003;
  localparam int  EVENTS       = 11;

  localparam string EVENT_NAMES [EVENTS] = '{"FRAG", "DELIVERED", "FORMAT", "LENGTH", "CHECK", "IDLE",
                                             "NOCELL", "LABEL", "RING", "RESTART", "EXPIRED"};

  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [5:0]  user;
  } word_t;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic core_clk = 1'b0;
  logic pclk     = 1'b0;

  initial begin
    #0.8;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Block under test
  // ===========================================================================
  logic        core_rst_n    = 1'b0;
  logic        preset_n      = 1'b0;
  logic        test_mode     = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tkeep  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [5:0]  s_axis_tuser  = '0;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [4:0]  m_axis_tdest;
  logic [15:0] m_axis_tuser;
  logic        dsc_req_valid = 1'b0;
  logic        dsc_req_ready;
  logic [4:0]  dsc_req_beam  = '0;
  logic        dsc_rsp_valid;
  logic        dsc_rsp_ready = 1'b0;
  logic [31:0] dsc_rsp_data;
  logic        dsc_rsp_empty;
  logic [31:0] dsc_nonempty;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  bru dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .dsc_req_valid (dsc_req_valid),
    .dsc_req_ready (dsc_req_ready),
    .dsc_req_beam  (dsc_req_beam),
    .dsc_rsp_valid (dsc_rsp_valid),
    .dsc_rsp_ready (dsc_rsp_ready),
    .dsc_rsp_data  (dsc_rsp_data),
    .dsc_rsp_empty (dsc_rsp_empty),
    .dsc_nonempty  (dsc_nonempty),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Helpers
  // ===========================================================================
  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [31:0] crc32(input bytes_t message);
    logic [31:0] crc;

    crc = 32'hFFFF_FFFF;
    foreach (message[index]) begin
      crc = crc ^ {message[index], 24'h0};
      repeat (8)
        crc = crc[31] ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic logic [7:0] rotate(input logic [7:0] value, input int bits);
    return (value << bits) | (value >> (8 - bits));
  endfunction

  // Table row of a tag in one way
  function automatic logic [8:0] table_row(input logic [23:0] tag, input bit way);
    if (!way)
      return {1'b0, tag[7:0] ^ tag[15:8] ^ tag[23:16]};
    return {1'b1, tag[7:0] ^ rotate(tag[15:8], 1) ^ rotate(tag[23:16], 2) ^ 8'h5A};
  endfunction

  // ===========================================================================
  // Labels
  // ===========================================================================
  // Labels 0 to 3 are 3 bytes and 4 to 7 are 6 bytes. The first LOADED are
  // written to the table, so the others miss.
  logic [47:0] label_value [LABELS];
  logic [23:0] label_tag   [LABELS];

  initial begin
    for (int index = 0; index < LABELS; index++) begin
      label_value[index] = {$urandom, $urandom};
      if (index < LABELS / 2) begin
        label_value[index][47:24] = '0;
        label_tag[index]          = label_value[index][23:0];
      end else begin
        label_tag[index] = label_value[index][47:24] ^ label_value[index][23:0];
      end
    end
  end

  // ===========================================================================
  // Ingress words
  // ===========================================================================
  word_t words      [$];
  word_t lane_words [LANES][$];
  int    in_mode = 0;

  task automatic emit(input bytes_t fragment, input int terminal, ref word_t queue[$]);
    word_t word;
    int    count;

    count = (fragment.size() + 7) / 8;
    if (count == 0)
      count = 1;
    for (int index = 0; index < count; index++) begin
      word.data = {$urandom, $urandom};
      word.keep = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * index + lane < fragment.size()) begin
          word.data[8 * lane +: 8] = fragment[8 * index + lane];
          word.keep[lane]          = 1'b1;
        end
      end
      word.last = (index == count - 1);
      word.user = 6'(terminal);
      queue.push_back(word);
    end
  endtask

  // ALPDU head: protocol type and label
  task automatic alpdu_head(output bytes_t head, output logic [1:0] label_type, output bit suppress);
    int protocol;
    int label;

    head.delete();
    suppress   = ($urandom % 4 == 0);
    label_type = 2'(pick(0, 2));
    protocol   = pick(0, 2);
    if (!suppress) begin
      case (protocol)
        0:       begin head.push_back(8'h08); head.push_back(8'h00); end
        1:       begin head.push_back(8'h86); head.push_back(8'hDD); end
        default: begin head.push_back(8'($urandom)); head.push_back(8'($urandom)); end
      endcase
    end
    label = (label_type == 2'd0) ? pick(LABELS / 2, LABELS - 1) : pick(0, LABELS / 2 - 1);
    if (label_type == 2'd0)
      for (int index = 5; index >= 0; index--)
        head.push_back(label_value[label][8 * index +: 8]);
    if (label_type == 2'd1)
      for (int index = 2; index >= 0; index--)
        head.push_back(label_value[label][8 * index +: 8]);
  endtask

  // Packet of one lane, its trailer wrong one time in 16
  int sequence_next [512];

  task automatic build_packet(input int lane_index);
    bytes_t      alpdu;
    bytes_t      fragment;
    logic [1:0]  label_type;
    logic [31:0] crc;
    bit          suppress;
    bit          use_crc;
    int          terminal;
    int          fragment_id;
    int          pieces;
    int          total;
    int          position;
    int          length;

    terminal    = ($urandom % 2) ? 8 * lane_index + pick(0, 7) : pick(0, 63);
    fragment_id = pick(0, 7);
    use_crc     = ($urandom % 3 != 0);
    pieces      = pick(2, 5);
    alpdu_head(alpdu, label_type, suppress);
    length = ($urandom % 4 == 0) ? pick(1, 16) : pick(1, 1400);
    repeat (length)
      alpdu.push_back(8'($urandom));
    if (use_crc) begin
      crc = crc32(alpdu);
      for (int index = 3; index >= 0; index--)
        alpdu.push_back(crc[8 * index +: 8]);
    end else begin
      alpdu.push_back(8'(sequence_next[{terminal[5:0], fragment_id[2:0]}]));
      sequence_next[{terminal[5:0], fragment_id[2:0]}]++;
    end
    if ($urandom % 16 == 0)
      alpdu[$] = alpdu[$] ^ 8'h01;
    total = alpdu.size();

    position = 0;
    for (int piece = 0; piece < pieces && position < total; piece++) begin
      if (piece == pieces - 1)
        length = total - position;
      else
        length = pick(0, (total - position) * 2 / (pieces - piece));
      if (piece < pieces - 1 && position + length >= total)
        length = total - position - 1;
      fragment.delete();
      if (piece == 0) begin
        fragment.push_back({2'b10, 6'(length >> 5)});
        fragment.push_back({5'(length), 3'(fragment_id)});
        fragment.push_back({use_crc, 7'(total >> 5)});
        fragment.push_back({5'(total), label_type, suppress});
      end else begin
        fragment.push_back({1'b0, piece == pieces - 1, 6'(length >> 5)});
        fragment.push_back({5'(length), 3'(fragment_id)});
      end
      repeat (length)
        fragment.push_back(alpdu[position++]);
      emit(fragment, terminal, lane_words[lane_index]);
    end
  endtask

  // Full PPDU
  task automatic build_full(input int terminal, input int length);
    bytes_t     fragment;
    bytes_t     head;
    logic [1:0] label_type;
    bit         suppress;
    int         size;

    alpdu_head(head, label_type, suppress);
    size = head.size() + length;
    fragment.push_back({2'b11, 6'(size >> 5)});
    fragment.push_back({5'(size), label_type, suppress});
    foreach (head[index])
      fragment.push_back(head[index]);
    repeat (length)
      fragment.push_back(8'($urandom));
    emit(fragment, terminal, words);
  endtask

  // Fragment of any kind with random fields, sometimes malformed
  task automatic build_stray();
    bytes_t fragment;
    int     kind;
    int     length;
    int     size;

    kind   = pick(0, 3);
    length = ($urandom % 3 == 0) ? pick(0, 6) : pick(1, 300);
    size   = (kind == 0) ? 4 + length : 2 + length;
    fragment.push_back({kind == 0 || kind == 3, kind >= 2, 6'(length >> 5)});
    fragment.push_back({5'(length), 3'($urandom)});
    while (fragment.size() < size)
      fragment.push_back(8'($urandom));
    if ($urandom % 8 == 0) begin
      if (fragment.size() > 1 && $urandom % 2)
        void'(fragment.pop_back());
      else
        fragment.push_back(8'h55);
    end
    if ($urandom % 40 == 0) begin
      fragment.delete();
      fragment.push_back(8'($urandom));
    end
    emit(fragment, ($urandom % 2) ? pick(0, 3) : pick(0, 63), words);
  endtask

  // Next fragment of a lane, or new traffic
  task automatic refill();
    int lane_index;
    int choice;

    if (in_mode == 3) begin
      repeat (12)
        build_full(pick(0, 63), pick(1, 6));
      return;
    end
    choice = pick(0, 9);
    if (choice < 7) begin
      lane_index = pick(0, LANES - 1);
      if (lane_words[lane_index].size() == 0)
        build_packet(lane_index);
      do
        words.push_back(lane_words[lane_index].pop_front());
      while (!words[$].last);
    end else if (choice < 9) begin
      build_full(pick(0, 63), ($urandom % 2) ? pick(1, 12) : pick(1, 1200));
    end else begin
      build_stray();
    end
  endtask

  // Source, with gaps by mode
  bit gap;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready)
      void'(words.pop_front());
    while (words.size() < QUEUE_LOW)
      refill();
    if (!s_axis_tvalid || s_axis_tready) begin
      case (in_mode)
        1:       gap = ($urandom % 4 == 0);
        2:       gap = ($urandom % 2 == 0);
        4:       gap = ($urandom % 16 != 0);
        default: gap = 1'b0;
      endcase
      if (!gap) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= words[0].data;
        s_axis_tkeep  <= words[0].keep;
        s_axis_tlast  <= words[0].last;
        s_axis_tuser  <= words[0].user;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= {$urandom, $urandom};
        s_axis_tkeep  <= 8'($urandom);
        s_axis_tlast  <= 1'($urandom);
        s_axis_tuser  <= 6'($urandom);
      end
    end
  end

  // ===========================================================================
  // Egress sink and descriptor pops
  // ===========================================================================
  int sink_mode = 0;

  always @(posedge core_clk) begin
    case (sink_mode)
      0:       m_axis_tready <= 1'b1;
      1:       m_axis_tready <= 1'($urandom);
      2:       m_axis_tready <= ($urandom % 10 == 0);
      default: m_axis_tready <= 1'b0;
    endcase
    case (sink_mode)
      0:       dsc_rsp_ready <= 1'b1;
      1:       dsc_rsp_ready <= 1'($urandom);
      2:       dsc_rsp_ready <= ($urandom % 10 == 0);
      default: dsc_rsp_ready <= 1'b0;
    endcase
    if (!dsc_req_valid || dsc_req_ready) begin
      dsc_req_valid <= ($urandom % 3 != 0);
      dsc_req_beam  <= ($urandom % 2) ? 5'(pick(0, 3)) : 5'($urandom);
    end
  end

  // ===========================================================================
  // APB
  // ===========================================================================
  int apb_transfers = 0;
  bit apb_stop      = 1'b0;
  bit apb_stopped   = 1'b0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do
      @(posedge pclk);
    while (!apb_pready && preset_n);
    read_data    = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwdata  <= $urandom;
    apb_transfers++;
  endtask

  // Entry of a loaded label in one of its two rows
  task automatic load_label(input int label);
    logic [8:0]  row;
    logic [31:0] unused;

    row = table_row(label_tag[label], 1'($urandom));
    apb(1'b1, 12'h800 | {row, 2'b00}, {1'b1, 5'($urandom), 2'($urandom), label_tag[label]}, unused);
  endtask

  task automatic apb_access();
    logic [31:0] unused;

    case (pick(0, 19))
      0:       apb(1'b1, 12'h004, $urandom & 32'h0003_1F01, unused);
      1:       apb(1'b0, 12'h008, 32'h0, unused);
      2, 3:    load_label(pick(0, LOADED - 1));
      4:       apb(1'b1, 12'h800 | 12'(pick(0, 511) << 2), $urandom, unused);
      5, 6:    apb(1'b0, 12'h800 | 12'(pick(0, 511) << 2), 32'h0, unused);
      7, 8, 9: apb(1'b0, 12'h100 + 12'(pick(0, 10) << 2), 32'h0, unused);
      10:      apb(1'b1, 12'h100 + 12'(pick(0, 10) << 2), $urandom, unused);
      11:      apb(1'b0, 12'(pick(0, 3) << 2), 32'h0, unused);
      12:      apb(1'($urandom), 12'($urandom), $urandom, unused);
      13:      if ($urandom % 6 == 0)
                 apb(1'b1, 12'h008, ($urandom % 8 == 0) ? 32'd0 : 32'(pick(64, 1500)), unused);
      default: ;
    endcase
  endtask

  // Table loads first after each APB reset, then random accesses
  initial begin
    while (!apb_stop) begin
      wait (preset_n);
      repeat (pick(0, 2))
        @(posedge pclk);
      for (int label = 0; label < LOADED && preset_n; label++)
        load_label(label);
      while (preset_n && !apb_stop) begin
        apb_access();
        repeat (pick(0, 6))
          @(posedge pclk);
      end
    end
    apb_stopped = 1'b1;
  end

  // ===========================================================================
  // Activity
  // ===========================================================================
  int in_words    = 0;
  int fragments   = 0;
  int out_words   = 0;
  int packets     = 0;
  int responses   = 0;
  int descriptors = 0;
  int core_resets = 0;
  int apb_resets  = 0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      in_words++;
      if (s_axis_tlast)
        fragments++;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      out_words++;
      if (m_axis_tlast)
        packets++;
    end
    if (dsc_rsp_valid && dsc_rsp_ready) begin
      responses++;
      if (!dsc_rsp_empty)
        descriptors++;
    end
  end

  // ===========================================================================
  // Run, with resets in mid-traffic
  // ===========================================================================
  // Every process draws from the simulator's seed.
  int          cycles;
  int          mode_bit;
  logic [31:0] counts [EVENTS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    if (!$value$plusargs("test_mode=%d", mode_bit))
      mode_bit = 0;
    test_mode = mode_bit[0];

    repeat (6)
      @(posedge pclk);
    #(APB_PERIOD * 0.3);
    preset_n = 1'b1;
    repeat (4)
      @(posedge core_clk);
    #(CORE_PERIOD * 0.37);
    core_rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % PHASE_CYCLES == 0) begin
        sink_mode = pick(0, 3);
        in_mode   = pick(0, 4);
      end
      if (cycle % CORE_RESET == CORE_RESET - 1000) begin
        #(CORE_PERIOD * 0.23);
        core_rst_n = 1'b0;
        core_resets++;
        repeat (pick(1, 12))
          @(posedge core_clk);
        #(CORE_PERIOD * 0.23);
        core_rst_n = 1'b1;
      end
      if (cycle % APB_RESET == APB_RESET - 2000) begin
        #(CORE_PERIOD * 0.61);
        preset_n = 1'b0;
        apb_resets++;
        repeat (pick(1, 6))
          @(posedge pclk);
        #(APB_PERIOD * 0.41);
        preset_n = 1'b1;
      end
    end

    // Event counters since the last core reset or clear
    apb_stop = 1'b1;
    wait (apb_stopped);
    for (int index = 0; index < EVENTS; index++)
      apb(1'b0, 12'h100 + 12'(index << 2), 32'h0, counts[index]);

    $display("RANDOM test_mode %0d cycles %0d", mode_bit, cycles);
    $display("RANDOM in %0d words %0d fragments, out %0d words %0d packets, %0d responses %0d descriptors",
             in_words, fragments, out_words, packets, responses, descriptors);
    $display("RANDOM %0d APB transfers, %0d core resets, %0d APB resets", apb_transfers, core_resets,
             apb_resets);
    $write("RANDOM counters");
    for (int index = 0; index < EVENTS; index++)
      $write(" %s %0d", EVENT_NAMES[index], counts[index]);
    $display("");
    $display("RANDOM DONE");
    $finish;
  end

endmodule
