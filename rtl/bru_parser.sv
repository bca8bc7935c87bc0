// -----------------------------------------------------------------------------
// bru_parser.sv : fragment header decode and word output
// -----------------------------------------------------------------------------
module bru_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_ptype_comp,
  // skid buffer output
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic [5:0]  in_user,
  output logic        in_take,
  // take conditions
  input  logic        freeze,
  input  logic        slot_ok,
  input  logic        reserve_hold,
  input  logic        lkp_hold,
  // expiry pseudo-fragment
  input  logic        expire_request,
  input  logic [8:0]  expire_index,
  output logic        expire_grant,
  // new fragment, valid in the cycle of its first word
  output logic        frag_valid,
  output logic [2:0]  frag_type,
  output logic [8:0]  frag_index,
  output logic [10:0] frag_ppdu_length,
  output logic [11:0] frag_total_length,
  output logic        frag_use_crc,
  output logic [3:0]  frag_header_length,
  output logic [1:0]  frag_proto,
  output logic        frag_labelled,
  output logic        frag_format,
  output logic [2:0]  frag_label_tag,
  // word output, first word together with frag_valid
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_count,
  output logic        word_first,
  output logic        word_last,
  output logic        word_format,
  // label lookup request
  output logic        lkp_pending,
  output logic        lkp_valid,
  output logic [1:0]  lkp_type,
  output logic [47:0] lkp_label,
  // events
  output logic        frag_event
);

  localparam logic [2:0] T_START  = 3'd0;
  localparam logic [2:0] T_CONT   = 3'd1;
  localparam logic [2:0] T_END    = 3'd2;
  localparam logic [2:0] T_FULL   = 3'd3;
  localparam logic [2:0] T_EXPIRE = 3'd4;

  logic        discard;
  logic        in_frag;
  logic        hold;
  logic [8:0]  word_index;
  logic [8:0]  last_index;
  logic [3:0]  last_count;
  logic [6:0]  expire_wait;
  logic        request_pending;
  logic        request_type;
  logic [2:0]  request_offset;
  logic [63:0] first_word;
  logic [2:0]  tag_count;

  // Header decode
  logic        start_bit;
  logic        end_bit;
  logic [1:0]  label_type;
  logic        suppressed;
  logic [3:0]  ptype_length;
  logic [3:0]  label_length;
  logic [2:0]  stream_header;
  logic [11:0] stream_length;
  logic [8:0]  expect_index;
  logic [3:0]  expect_count;
  logic [7:0]  ptype_high;
  logic [7:0]  ptype_low;
  logic [3:0]  keep_count;
  logic        header_format;
  logic        length_format;
  logic [12:0] pdu_floor;
  logic        too_short;

  assign start_bit     = in_data[7];
  assign end_bit       = in_data[6];
  assign label_type    = start_bit && end_bit ? in_data[10:9] : in_data[26:25];
  assign suppressed    = start_bit && end_bit ? in_data[8] : in_data[24];
  assign stream_header = start_bit && !end_bit ? 3'd4 : 3'd2;

  // A stream packet of fewer than two bytes has no fragment ID, so it is
  // taken as a malformed full PPDU and reaches no context.
  assign too_short = in_last && (keep_count < 4'd2);

  logic [2:0] word_type;

  always_comb begin
    case ({start_bit || too_short, end_bit || too_short})
      2'b10:   word_type = T_START;
      2'b00:   word_type = T_CONT;
      2'b01:   word_type = T_END;
      default: word_type = T_FULL;
    endcase
  end

  always_comb begin
    if (suppressed) begin
      ptype_length = 4'd0;
    end else if (cfg_ptype_comp) begin
      ptype_length = 4'd1;
    end else begin
      ptype_length = 4'd2;
    end
    case (label_type)
      2'd0:    label_length = 4'd6;
      2'd1:    label_length = 4'd3;
      default: label_length = 4'd0;
    endcase
  end

  assign frag_ppdu_length   = {in_data[5:0], in_data[15:11]};
  assign frag_total_length  = {in_data[22:16], in_data[31:27]};
  assign frag_use_crc       = in_data[23];
  assign frag_header_length = ptype_length + label_length;
  assign frag_labelled      = start_bit && !too_short && (label_type[1] == 1'b0);
  assign frag_label_tag     = tag_count;

  // Protocol code from the first ALPDU bytes
  assign ptype_high = start_bit && !end_bit ? in_data[39:32] : in_data[23:16];
  assign ptype_low  = start_bit && !end_bit ? in_data[47:40] : in_data[31:24];

  always_comb begin
    if (suppressed) begin
      frag_proto = 2'd3;
    end else if (cfg_ptype_comp) begin
      frag_proto = ptype_high == 8'h0D ? 2'd0 : (ptype_high == 8'h11 ? 2'd1 : 2'd2);
    end else begin
      frag_proto = {ptype_high, ptype_low} == 16'h0800 ? 2'd0 :
                   ({ptype_high, ptype_low} == 16'h86DD ? 2'd1 : 2'd2);
    end
  end

  // Malformed headers: invalid label type, PDU length zero or negative,
  // or an ALPDU header that does not fit the first fragment
  assign pdu_floor = start_bit && !end_bit ?
                     13'(frag_header_length) + (frag_use_crc ? 13'd4 : 13'd1) :
                     13'(frag_header_length);

  always_comb begin
    header_format = too_short;
    if (start_bit) begin
      header_format = (label_type == 2'd3) || (13'(frag_ppdu_length) < 13'(frag_header_length));
      if (end_bit) begin
        header_format = header_format || (13'(frag_ppdu_length) <= pdu_floor);
      end else begin
        header_format = header_format || (13'(frag_total_length) <= pdu_floor);
      end
    end
  end

  // Stream length against the PPDU length, checked at tlast
  assign stream_length = 12'(stream_header) + 12'(frag_ppdu_length) - 12'd1;
  assign expect_index  = stream_length[11:3];
  assign expect_count  = 4'(stream_length[2:0]) + 4'd1;

  always_comb begin
    keep_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (in_keep[i]) begin
        keep_count = 4'(i + 1);
      end
    end
  end

  assign length_format = in_frag ? (word_index != last_index) || (keep_count != last_count) :
                                   (expect_index != 9'd0) || (keep_count != expect_count);

  // Take rules
  logic header_ready;
  logic header_take;
  logic body_take;
  logic discard_take;
  logic expire_force;
  logic inject;

  always_comb begin
    header_ready = !freeze && !hold && !lkp_hold;
    case (word_type)
      T_START: header_ready = header_ready && slot_ok && !reserve_hold;
      T_CONT:  header_ready = header_ready && slot_ok;
      T_END:   header_ready = header_ready && slot_ok;
      default: header_ready = header_ready && !reserve_hold;
    endcase
  end

  assign expire_force = expire_wait[6];
  assign discard_take = in_valid && discard;
  assign header_take  = in_valid && !discard && !in_frag && header_ready && !expire_force;
  assign body_take    = in_valid && !discard && in_frag && !freeze;
  assign inject       = expire_request && !in_frag && !hold && !freeze && slot_ok && !header_take;
  assign in_take      = discard_take || header_take || body_take;
  assign expire_grant = inject;

  assign frag_valid  = header_take || inject;
  assign frag_type   = inject ? T_EXPIRE : word_type;
  assign frag_index  = inject ? expire_index : {in_user, in_data[10:8]};
  assign frag_format = header_format;

  assign word_valid  = header_take || body_take || inject;
  assign word_data   = in_data;
  assign word_count  = inject ? 4'd0 : keep_count;
  assign word_first  = !in_frag;
  assign word_last   = inject || in_last;
  assign word_format = !inject && in_last && length_format;

  // Fragment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard     <= 1'b1;
      in_frag     <= 1'b0;
      hold        <= 1'b0;
      word_index  <= '0;
      last_index  <= '0;
      last_count  <= '0;
      expire_wait <= '0;
      frag_event  <= 1'b0;
    end else begin
      frag_event <= header_take;
      if (discard_take && in_last) begin
        discard <= 1'b0;
      end
      if (header_take) begin
        in_frag    <= !in_last;
        word_index <= 9'd1;
        last_index <= expect_index;
        last_count <= expect_count;
      end else if (body_take) begin
        in_frag <= !in_last;
        // Saturates, so an overlong stream packet never matches the expected index
        if (word_index != '1) begin
          word_index <= word_index + 9'd1;
        end
      end
      if (!freeze) begin
        hold <= inject || (header_take && in_last);
      end
      if (!expire_request || inject) begin
        expire_wait <= '0;
      end else if (!expire_force) begin
        expire_wait <= expire_wait + 7'd1;
      end
    end
  end

  // Label lookup, sent with the second word or in the hold cycle of a
  // one-word fragment, so that requests stay two cycles apart
  logic         request_send;
  logic [127:0] label_window;
  logic [47:0]  label_bytes;

  assign request_send = request_pending && (body_take || (hold && !freeze));
  assign lkp_pending  = request_pending;
  assign label_window  = body_take ? {in_data, first_word} : {64'd0, first_word};

  always_comb begin
    label_bytes = '0;
    for (int i = 0; i < 6; i++) begin
      label_bytes[47 - 8*i -: 8] = label_window[8*(int'(request_offset) + i) +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_type    <= 1'b0;
      request_offset  <= '0;
      tag_count       <= '0;
      lkp_valid       <= 1'b0;
      lkp_type        <= '0;
    end else begin
      lkp_valid <= request_send;
      if (header_take) begin
        request_pending <= frag_labelled && !header_format;
        request_type    <= label_type[0];
        request_offset  <= stream_header + 3'(ptype_length);
      end else if (request_send) begin
        request_pending <= 1'b0;
      end
      if (request_send) begin
        lkp_type  <= {1'b0, request_type};
        tag_count <= tag_count + 3'd1;
      end
    end
  end

  logic first_clk;
  logic label_clk;

  bru_clock_gate u_cg_first (
    .clk       (clk),
    .enable    (header_take),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= in_data;
  end

  bru_clock_gate u_cg_label (
    .clk       (clk),
    .enable    (request_send),
    .scan_en   (scan_en),
    .gated_clk (label_clk)
  );

  always_ff @(posedge label_clk) begin
    lkp_label <= request_type ? {24'd0, label_bytes[47:24]} : label_bytes;
  end

endmodule
