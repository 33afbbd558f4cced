// ============================================================================
// rxtl_ref_pkg.sv
// Reference model of the RXTL receive path
// ============================================================================

package rxtl_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  typedef logic [2047:0] flit_t;
  typedef logic [1023:0] line_t;
  typedef logic [191:0]  hdr_t;
  typedef logic [31:0]   dw_t;

  localparam int FLIT_DWS  = 59;
  localparam int BANKS     = 4;
  localparam int CLS_P     = 0;
  localparam int CLS_NP    = 1;
  localparam int CLS_CPL   = 2;
  localparam int MAX_DWS   = 128;

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  localparam logic [1:0] FT_IDLE    = 2'b00;
  localparam logic [1:0] FT_NOP     = 2'b01;
  localparam logic [1:0] FT_PAYLOAD = 2'b10;

  localparam logic [1:0] CMD_EXPLICIT = 2'b00;
  localparam logic [1:0] CMD_ACK      = 2'b01;
  localparam logic [1:0] CMD_NAK      = 2'b10;

  localparam int DEC_NONE = 0;
  localparam int DEC_ACK  = 1;
  localparam int DEC_NAK  = 2;

  // Status bits and events
  localparam int ST_CORRECTED     = 0;
  localparam int ST_UNCORRECTABLE = 1;
  localparam int ST_CRC_FAIL      = 2;
  localparam int ST_NAK           = 3;
  localparam int ST_MALFORMED     = 4;
  localparam int ST_NULLIFIED     = 5;
  localparam int ST_DUPLICATE     = 6;

  // TLP types
  localparam logic [7:0] T_MRD32 = 8'h03;
  localparam logic [7:0] T_MRD64 = 8'h20;
  localparam logic [7:0] T_MWR32 = 8'h40;
  localparam logic [7:0] T_MWR64 = 8'h60;
  localparam logic [7:0] T_MSG   = 8'h30;
  localparam logic [7:0] T_MSGD  = 8'h70;
  localparam logic [7:0] T_FADD  = 8'h4C;
  localparam logic [7:0] T_SWAP  = 8'h4D;
  localparam logic [7:0] T_CAS   = 8'h4E;
  localparam logic [7:0] T_CPL   = 8'h0A;
  localparam logic [7:0] T_CPLD  = 8'h4A;

  // Bank regions per class
  function automatic int hdr_slots(int cls);
    case (cls)
      CLS_P:   return 48;
      CLS_NP:  return 32;
      default: return 48;
    endcase
  endfunction

  function automatic int line_slots(int cls);
    case (cls)
      CLS_P:   return 64;
      CLS_NP:  return 16;
      default: return 48;
    endcase
  endfunction

  // ==========================================================================
  // GF(2^8), polynomial 0x11D, alpha = 2
  // ==========================================================================

  function automatic logic [7:0] gf_times_alpha(logic [7:0] a);
    if (a[7])
      return {a[6:0], 1'b0} ^ 8'h1D;
    return {a[6:0], 1'b0};
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= term;
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_pow(int power);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < power; i++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  // a^254 is the inverse of a
  function automatic logic [7:0] gf_inv(logic [7:0] a);
    logic [7:0] result;
    logic [7:0] square;
    result = 8'h01;
    square = a;
    for (int i = 1; i < 8; i++) begin
      square = gf_mul(square, square);
      result = gf_mul(result, square);
    end
    return result;
  endfunction

  // ==========================================================================
  // Flit bytes, DWs and DLP fields
  // ==========================================================================

  function automatic logic [7:0] get_byte(flit_t flit, int index);
    return flit[8*index +: 8];
  endfunction

  function automatic flit_t put_byte(flit_t flit, int index, logic [7:0] value);
    flit_t result;
    result = flit;
    result[8*index +: 8] = value;
    return result;
  endfunction

  function automatic dw_t byte_swap(dw_t word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // Slot n holds flit bytes 4n..4n+3 with byte 4n in bits 7:0
  function automatic dw_t get_slot(flit_t flit, int slot);
    return flit[32*slot +: 32];
  endfunction

  function automatic logic [47:0] get_dlp(flit_t flit);
    logic [47:0] dlp;
    for (int i = 0; i < 6; i++)
      dlp[47-8*i -: 8] = flit[8*(236+i) +: 8];
    return dlp;
  endfunction

  function automatic flit_t put_dlp(flit_t flit, logic [47:0] dlp);
    flit_t result;
    result = flit;
    for (int i = 0; i < 6; i++)
      result[8*(236+i) +: 8] = dlp[47-8*i -: 8];
    return result;
  endfunction

  function automatic logic [47:0] make_dlp(logic [1:0] flit_type, bit pfp, logic [1:0] command,
                                           bit nullify, logic [9:0] seq, logic [31:0] dllp);
    logic [7:0] dlp0;
    dlp0 = {flit_type, pfp, command, nullify, seq[9:8]};
    return {dlp0, seq[7:0], dllp};
  endfunction

  // ==========================================================================
  // FEC
  // ==========================================================================

  function automatic int interleave_length(int k);
    return (k == 0) ? 86 : 85;
  endfunction

  function automatic void fec_syndromes(flit_t flit, int k, output logic [7:0] s0, output logic [7:0] s1);
    logic [7:0] power;
    logic [7:0] symbol;
    s0 = 8'h00;
    s1 = 8'h00;
    power = 8'h01;
    for (int j = 0; j < interleave_length(k); j++) begin
      symbol = flit[8*(3*j+k) +: 8];
      s0 ^= symbol;
      s1 ^= gf_mul(symbol, power);
      power = gf_times_alpha(power);
    end
  endfunction

  // Check bytes are the last two positions of each interleave
  function automatic flit_t fec_encode(flit_t flit);
    flit_t result;
    int a;
    int b;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] alpha_a;
    logic [7:0] alpha_b;
    logic [7:0] check_a;
    result = flit;
    for (int k = 0; k < 3; k++) begin
      a = interleave_length(k) - 2;
      b = interleave_length(k) - 1;
      result[8*(3*a+k) +: 8] = 8'h00;
      result[8*(3*b+k) +: 8] = 8'h00;
      fec_syndromes(result, k, s0, s1);
      alpha_a = gf_alpha_pow(a);
      alpha_b = gf_alpha_pow(b);
      check_a = gf_mul(s1 ^ gf_mul(s0, alpha_b), gf_inv(alpha_a ^ alpha_b));
      result[8*(3*a+k) +: 8] = check_a;
      result[8*(3*b+k) +: 8] = s0 ^ check_a;
    end
    return result;
  endfunction

  // ==========================================================================
  // CRC-64 over bytes 0..241
  // ==========================================================================

  function automatic logic [63:0] crc64(flit_t flit);
    logic [63:0] crc;
    crc = '1;
    for (int i = 0; i < 242; i++) begin
      crc ^= {flit[8*i +: 8], 56'h0};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[63])
          crc = {crc[62:0], 1'b0} ^ CRC_POLY;
        else
          crc = {crc[62:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] stored_crc(flit_t flit);
    logic [63:0] crc;
    for (int i = 0; i < 8; i++)
      crc[63-8*i -: 8] = flit[8*(242+i) +: 8];
    return crc;
  endfunction

  // CRC, then FEC over everything
  function automatic flit_t seal_flit(flit_t flit);
    flit_t result;
    logic [63:0] crc;
    result = flit;
    crc = crc64(result);
    for (int i = 0; i < 8; i++)
      result[8*(242+i) +: 8] = crc[63-8*i -: 8];
    return fec_encode(result);
  endfunction

  typedef struct packed {
    logic corrected;
    logic uncorrectable;
    logic crc_ok;
  } check_t;

  function automatic check_t check_flit(flit_t flit, output flit_t fixed);
    check_t result;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] probe;
    int position;
    result = '0;
    fixed = flit;
    for (int k = 0; k < 3; k++) begin
      fec_syndromes(flit, k, s0, s1);
      if (s0 == 8'h00 && s1 == 8'h00)
        continue;
      position = -1;
      if (s0 != 8'h00 && s1 != 8'h00) begin
        probe = s0;
        for (int p = 0; p < interleave_length(k); p++) begin
          if (probe == s1) begin
            position = p;
            break;
          end
          probe = gf_times_alpha(probe);
        end
      end
      if (position < 0) begin
        result.uncorrectable = 1'b1;
      end
      else begin
        fixed[8*(3*position+k) +: 8] = fixed[8*(3*position+k) +: 8] ^ s0;
        result.corrected = 1'b1;
      end
    end
    result.crc_ok = !result.uncorrectable && (crc64(fixed) == stored_crc(fixed));
    return result;
  endfunction

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // One byte per listed interleave, correctable by the FEC
  function automatic flit_t inject_correctable(flit_t flit, int k, int j, logic [7:0] pattern);
    logic [7:0] mask;
    mask = (pattern == 8'h00) ? 8'h01 : pattern;
    return put_byte(flit, 3*j+k, get_byte(flit, 3*j+k) ^ mask);
  endfunction

  // Two bytes of one interleave with equal patterns: S0 = 0, S1 != 0
  function automatic flit_t inject_uncorrectable(flit_t flit, int k, int j1, int j2, logic [7:0] pattern);
    flit_t result;
    logic [7:0] mask;
    mask = (pattern == 8'h00) ? 8'h01 : pattern;
    result = put_byte(flit, 3*j1+k, get_byte(flit, 3*j1+k) ^ mask);
    return put_byte(result, 3*j2+k, get_byte(result, 3*j2+k) ^ mask);
  endfunction

  // A data byte changed and the FEC resealed: clean FEC, failing CRC
  function automatic flit_t inject_crc_error(flit_t flit, int index, logic [7:0] pattern);
    logic [7:0] mask;
    mask = (pattern == 8'h00) ? 8'h80 : pattern;
    return fec_encode(put_byte(flit, index, get_byte(flit, index) ^ mask));
  endfunction

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================

  function automatic int seq_next(int value);
    return (value >= 1023) ? 1 : value + 1;
  endfunction

  function automatic int seq_add(int value, int count);
    int result;
    result = value;
    for (int i = 0; i < count; i++)
      result = seq_next(result);
    return result;
  endfunction

  // Distance on the ring of 1023 numbers
  function automatic int seq_distance(int expected, int number);
    return ((expected - 1) - (number - 1) + 2046) % 1023;
  endfunction

  // ==========================================================================
  // TLP formats
  // ==========================================================================

  function automatic int ohc_dws(logic [4:0] ohc);
    int count;
    count = ohc[0] + ohc[1] + ohc[2];
    case (ohc[4:3])
      2'd1:    count += 1;
      2'd2:    count += 2;
      2'd3:    count += 4;
      default: count += 0;
    endcase
    return count;
  endfunction

  function automatic int tlp_header_dws(dw_t dw0);
    return 3 + dw0[29] + ohc_dws(dw0[20:16]);
  endfunction

  function automatic int tlp_data_dws(dw_t dw0);
    if (!dw0[30])
      return 0;
    return (dw0[9:0] == 10'd0) ? 1024 : int'(dw0[9:0]);
  endfunction

  function automatic int tlp_total_dws(dw_t dw0);
    return tlp_header_dws(dw0) + tlp_data_dws(dw0) + int'(dw0[15:13]);
  endfunction

  // Class of a type code; known = 0 for a malformed type (posted for credits)
  function automatic int type_class(logic [7:0] tlp_type, output bit known);
    known = 1'b1;
    case (tlp_type)
      T_MRD32, T_MRD64:                           return CLS_NP;
      T_MWR32, T_MWR64:                           return CLS_P;
      8'h4C, 8'h6C, 8'h4D, 8'h6D, 8'h4E, 8'h6E:   return CLS_NP;
      T_CPL, T_CPLD:                              return CLS_CPL;
      default: begin
        if (tlp_type[7:3] == 5'b00110 || tlp_type[7:3] == 5'b01110)
          return CLS_P;
        known = 1'b0;
        return CLS_P;
      end
    endcase
  endfunction

  // Lower Address comes from OHC-A bits [1:0], 0 without OHC-A
  function automatic bit completion_last(logic [7:0] tlp_type, int length, logic [2:0] status, int byte_count,
                                         logic [1:0] lower_address);
    int count;
    count = (byte_count == 0) ? 4096 : byte_count;
    return !tlp_type[6] || status != 3'd0 || count + int'(lower_address) <= 4 * length;
  endfunction

  class tlp_c;
    dw_t   slots[$];
    int    id;

    logic [7:0] tlp_type;
    int    header_dws;
    int    data_dws;
    int    total_dws;
    int    cls;
    bit    malformed;
    bit    nullified;
    bit    poisoned;
    bit    relaxed;
    int    lines;
    int    dcred;
    hdr_t  hdr;
    int    tag;
    bit    cpl_last;

    // Splitter results
    int    bank;
    int    first_line;
    int    class_seq;
    int    posted_stamp;
    int    posted_before;
    int    stored_index;
    int    start_flit;
    longint accept_cycle;
    longint issue_cycle;

    // Sender options
    bit    want_null;
    bit    force_span;
    int    nops_before;
    int    predicted_bank;

    function dw_t header_dw(int n);
      return byte_swap(slots[n]);
    endfunction

    // Decode from the slots; every DW must be present
    function void decode();
      dw_t dw0;
      dw_t dw1;
      dw_t dw2;
      dw_t stored_dw0;
      bit  known;
      int  base;
      int  ohc_position;
      dw_t ohc_a;
      dw_t ohc_b;
      dw_t dw3;
      dw0 = header_dw(0);
      dw1 = header_dw(1);
      dw2 = header_dw(2);
      tlp_type = dw0[31:24];
      header_dws = tlp_header_dws(dw0);
      data_dws = tlp_data_dws(dw0);
      total_dws = tlp_total_dws(dw0);
      cls = type_class(tlp_type, known);
      base = 3 + dw0[29];
      malformed = !known || data_dws > MAX_DWS || dw0[15:13] != 3'd0;
      if (cls == CLS_P && tlp_type[5:4] == 2'b11 && base != 4)
        malformed = 1'b1;
      poisoned = dw1[15];
      relaxed = dw0[11];
      lines = (!malformed && tlp_type[6]) ? (data_dws + 31) / 32 : 0;
      dcred = tlp_type[6] ? (data_dws + 3) / 4 : 0;
      tag = int'(dw1[13:0]);

      // Stored header
      ohc_position = base;
      ohc_a = 32'h0;
      ohc_b = 32'h0;
      if (dw0[16]) begin
        ohc_a = header_dw(ohc_position);
        ohc_position++;
      end
      if (dw0[17])
        ohc_b = header_dw(ohc_position);
      dw3 = (base == 4) ? header_dw(3) : 32'h0;
      cpl_last = completion_last(tlp_type, data_dws, dw2[15:13], int'(dw2[11:0]), ohc_a[1:0]);
      stored_dw0 = dw0;
      stored_dw0[20:16] = {3'b000, dw0[17:16]};
      hdr = {stored_dw0, dw1, dw2, dw3, ohc_a, ohc_b};
    endfunction

    // Payload line k as it stands on the fabric data bus
    function line_t line(int k);
      line_t value;
      value = '0;
      for (int m = 0; m < 32; m++) begin
        if (32*k + m < data_dws)
          value[32*m +: 32] = slots[header_dws + 32*k + m];
      end
      return value;
    endfunction

    // DW positions of line k that carry payload
    function line_t line_mask(int k);
      line_t value;
      value = '0;
      for (int m = 0; m < 32; m++) begin
        if (32*k + m < data_dws)
          value[32*m +: 32] = '1;
      end
      return value;
    endfunction
  endclass

  // ==========================================================================
  // One TLP queue per class
  // ==========================================================================
  // Three named queues behind a class index: Verilator 5.046 loses entries
  // of an unpacked array of queues indexed by a variable.
  class class_queues_c;
    tlp_c posted[$];
    tlp_c nonposted[$];
    tlp_c completion[$];

    function int size(int cls);
      case (cls)
        0:       return posted.size();
        1:       return nonposted.size();
        default: return completion.size();
      endcase
    endfunction

    function tlp_c at(int cls, int index);
      case (cls)
        0:       return posted[index];
        1:       return nonposted[index];
        default: return completion[index];
      endcase
    endfunction

    function tlp_c pop(int cls);
      case (cls)
        0:       return posted.pop_front();
        1:       return nonposted.pop_front();
        default: return completion.pop_front();
      endcase
    endfunction

    function void push(int cls, tlp_c t);
      case (cls)
        0:       posted.push_back(t);
        1:       nonposted.push_back(t);
        default: completion.push_back(t);
      endcase
    endfunction

    function void clear(int cls);
      case (cls)
        0:       posted.delete();
        1:       nonposted.delete();
        default: completion.delete();
      endcase
    endfunction
  endclass

  // The builder is a class so that its body is compiled once
  class tlp_builder_c;
    static function tlp_c build(logic [7:0] tlp_type, int length, dw_t dw1, dw_t dw2, dw_t dw3,
                                logic [4:0] ohc, logic [2:0] attr, logic [2:0] ts);
      tlp_c t;
      dw_t dw0;
      int extra;
      int data;
      t = new();
      dw0 = {tlp_type, 3'b000, ohc, 3'b000, attr, 10'(length)};
      dw0[15:13] = ts;
      t.slots.push_back(byte_swap(dw0));
      t.slots.push_back(byte_swap(dw1));
      t.slots.push_back(byte_swap(dw2));
      if (tlp_type[5])
        t.slots.push_back(byte_swap(dw3));
      extra = ohc_dws(ohc);
      for (int i = 0; i < extra; i++)
        t.slots.push_back($urandom());
      data = tlp_data_dws(dw0);
      for (int i = 0; i < data; i++)
        t.slots.push_back($urandom());
      for (int i = 0; i < int'(ts); i++)
        t.slots.push_back($urandom());
      t.decode();
      return t;
    endfunction
  endclass

  // Build a TLP; header DWs are values, OHC and payload DWs random
  function automatic tlp_c build_tlp(logic [7:0] tlp_type, int length, dw_t dw1, dw_t dw2, dw_t dw3,
                                     logic [4:0] ohc, logic [2:0] attr, logic [2:0] ts);
    return tlp_builder_c::build(tlp_type, length, dw1, dw2, dw3, ohc, attr, ts);
  endfunction

  // ==========================================================================
  // Splitter: TLPs from accepted payload flits, banks and stamps
  // ==========================================================================

  class splitter_c;
    tlp_c  current;
    int    remaining;
    int    flit_count;
    int    stored_count;
    int    class_count[3];
    int    posted_count;
    int    malformed_count;
    int    nullified_count;
    tlp_c  done[$];

    function new();
      reset();
    endfunction

    function void reset();
      current = null;
      remaining = 0;
      flit_count = 0;
      stored_count = 0;
      posted_count = 0;
      malformed_count = 0;
      nullified_count = 0;
      for (int c = 0; c < 3; c++)
        class_count[c] = 0;
      done.delete();
    endfunction

    function void finish(tlp_c t, bit nullify, longint cycle);
      t.decode();
      t.accept_cycle = cycle;
      t.nullified = 1'b0;
      if (t.malformed) begin
        malformed_count++;
        t.bank = -1;
      end
      else begin
        t.nullified = nullify;
        if (nullify)
          nullified_count++;
        t.stored_index = stored_count;
        t.bank = stored_count % BANKS;
        stored_count++;
        t.class_seq = class_count[t.cls] % 1024;
        class_count[t.cls]++;
        t.posted_stamp = posted_count % 1024;
        t.posted_before = posted_count;
        if (t.cls == CLS_P)
          posted_count++;
      end
      done.push_back(t);
    endfunction

    // The flit is the corrected flit of an accepted PAYLOAD flit
    function void take_flit(flit_t flit, longint cycle);
      dw_t slot;
      bit  nullify;
      flit_count++;
      nullify = flit[8*236 + 2];
      for (int n = 0; n < FLIT_DWS; n++) begin
        slot = flit[32*n +: 32];
        if (current == null) begin
          if (slot[7:0] == 8'h00)
            continue;
          current = new();
          current.start_flit = flit_count;
          current.slots.push_back(slot);
          remaining = tlp_total_dws(byte_swap(slot)) - 1;
        end
        else begin
          current.slots.push_back(slot);
          remaining--;
        end
        if (remaining == 0) begin
          finish(current, nullify && current.start_flit != flit_count, cycle);
          current = null;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Receiver: framing, FEC, CRC, sequence rules
  // ==========================================================================

  typedef struct packed {
    logic        flit_done;
    logic        good;
    logic        framing;
    logic        corrected;
    logic        uncorrectable;
    logic        accepted;
    logic        duplicate;
    logic [1:0]  decision;
    logic [9:0]  ack_seq;
    logic [47:0] dlp;
  } rx_result_t;

  class receiver_c;
    int    expected;
    int    last_good;
    bit    nak_scheduled;
    int    bad_count;

    bit    have_beat0;
    line_t beat0;

    // Event counters since reset and sticky status bits
    int    count_corrected;
    int    count_failed;
    int    count_nak;
    int    count_accepted;
    int    count_duplicate;
    logic [15:0] status;

    splitter_c splitter;

    function new();
      splitter = new();
      reset();
    endfunction

    function void reset();
      expected = 1;
      last_good = 0;
      nak_scheduled = 1'b0;
      bad_count = 0;
      have_beat0 = 1'b0;
      beat0 = '0;
      count_corrected = 0;
      count_failed = 0;
      count_nak = 0;
      count_accepted = 0;
      count_duplicate = 0;
      status = '0;
      splitter.reset();
    endfunction

    function void bad_flit();
      count_failed++;
      if (!nak_scheduled)
        bad_count = (bad_count < 2) ? bad_count + 1 : 2;
    endfunction

    function void send_nak(ref rx_result_t result);
      result.decision = DEC_NAK;
      result.ack_seq = 10'(expected);
      nak_scheduled = 1'b1;
      count_nak++;
      status[ST_NAK] = 1'b1;
    endfunction

    function void send_ack(ref rx_result_t result);
      result.decision = DEC_ACK;
      result.ack_seq = 10'(expected);
    endfunction

    function void accept(ref rx_result_t result, flit_t fixed, int number, longint cycle);
      expected = seq_next(expected);
      last_good = number;
      count_accepted++;
      result.accepted = 1'b1;
      send_ack(result);
      splitter.take_flit(fixed, cycle);
    endfunction

    // Sequence rules for a flit that passed the CRC
    function void good_flit(flit_t fixed, ref rx_result_t result, longint cycle);
      logic [7:0] dlp0;
      logic [1:0] flit_type;
      logic [1:0] command;
      bit   payload;
      bit   explicit_number;
      int   field;
      int   number;
      int   distance;
      dlp0 = fixed[8*236 +: 8];
      flit_type = dlp0[7:6];
      command = dlp0[4:3];
      field = int'({dlp0[1:0], fixed[8*237 +: 8]});
      payload = (flit_type == FT_PAYLOAD);
      explicit_number = (command == CMD_EXPLICIT) || (command == 2'b11);

      if (nak_scheduled) begin
        if (payload && explicit_number && field == expected) begin
          nak_scheduled = 1'b0;
          bad_count = 0;
          accept(result, fixed, field, cycle);
        end
        else if (payload && explicit_number && field != 0 && seq_distance(expected, field) >= 1
                 && seq_distance(expected, field) <= 511) begin
          count_duplicate++;
          status[ST_DUPLICATE] = 1'b1;
          result.duplicate = 1'b1;
          send_nak(result);
        end
        return;
      end

      if (bad_count > 0) begin
        if (bad_count >= 2 || dlp0[5]) begin
          bad_count = 0;
          send_nak(result);
          return;
        end
        bad_count = 0;
      end

      if (!payload)
        return;
      number = explicit_number ? field : seq_next(last_good);
      if (number == 0) begin
        send_nak(result);
        return;
      end
      distance = seq_distance(expected, number);
      if (distance == 0) begin
        accept(result, fixed, number, cycle);
      end
      else if (distance <= 511) begin
        last_good = number;
        count_duplicate++;
        status[ST_DUPLICATE] = 1'b1;
        result.duplicate = 1'b1;
        send_ack(result);
      end
      else begin
        send_nak(result);
      end
    endfunction

    function rx_result_t whole_flit(flit_t flit, longint cycle);
      rx_result_t result;
      check_t     check;
      flit_t      fixed;
      result = '0;
      result.flit_done = 1'b1;
      check = check_flit(flit, fixed);
      result.corrected = check.corrected;
      result.uncorrectable = check.uncorrectable;
      if (check.corrected) begin
        count_corrected++;
        status[ST_CORRECTED] = 1'b1;
      end
      if (check.uncorrectable)
        status[ST_UNCORRECTABLE] = 1'b1;
      else if (!check.crc_ok)
        status[ST_CRC_FAIL] = 1'b1;
      if (!check.crc_ok) begin
        bad_flit();
        return result;
      end
      result.good = 1'b1;
      result.dlp = get_dlp(fixed);
      good_flit(fixed, result, cycle);
      return result;
    endfunction

    // One MAC cycle, as sampled by the receiver
    function rx_result_t beat(bit valid, bit first, line_t data, longint cycle);
      rx_result_t result;
      result = '0;
      if (have_beat0 && !(valid && !first)) begin
        have_beat0 = 1'b0;
        result.flit_done = 1'b1;
        result.framing = 1'b1;
        bad_flit();
      end
      if (valid && first) begin
        have_beat0 = 1'b1;
        beat0 = data;
      end
      else if (valid) begin
        if (have_beat0) begin
          have_beat0 = 1'b0;
          result = whole_flit({data, beat0}, cycle);
        end
        else begin
          result.flit_done = 1'b1;
          result.framing = 1'b1;
          bad_flit();
        end
      end
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Link partner transmitter: packing, numbering, replay
  // ==========================================================================

  class transmitter_c;
    int    next_seq;
    bit    prior_payload;
    tlp_c  queue[$];
    tlp_c  current;
    int    offset;

    // Replay buffer by sequence number
    logic [1887:0] replay_area[1024];
    bit            replay_null[1024];
    int            replay_pointer;
    bit            replaying;
    bit            explicit_next;
    int            packed_dws;

    function new();
      reset();
    endfunction

    function void reset();
      next_seq = 1;
      prior_payload = 1'b0;
      queue.delete();
      current = null;
      offset = 0;
      replay_pointer = 0;
      replaying = 1'b0;
      explicit_next = 1'b0;
      packed_dws = 0;
    endfunction

    // Written as separate tests: Verilator 5.046 returned 0 from the one-line
    // OR of these terms while a TLP was still half packed
    function bit busy();
      if (current != null)
        return 1'b1;
      if (queue.size() > 0)
        return 1'b1;
      return replaying;
    endfunction

    // Fill a 59-DW area from the queue. A forced span starts two DWs from the
    // end, and NOP DWs asked for ahead of a TLP carry random bits beside their
    // zero type.
    function logic [1887:0] pack(output bit nullify);
      logic [1887:0] area;
      int n;
      area = '0;
      nullify = 1'b0;
      n = 0;
      packed_dws = 0;
      while (n < FLIT_DWS) begin
        if (current == null) begin
          if (queue.size() == 0)
            break;
          if (queue[0].nops_before > 0) begin
            area[32*n +: 32] = {24'($urandom()), 8'h00};
            queue[0].nops_before--;
            n++;
            continue;
          end
          current = queue[0];
          offset = 0;
          if ((current.force_span || current.want_null) && FLIT_DWS - n >= current.slots.size()) begin
            if (FLIT_DWS - n > 2) begin
              n = FLIT_DWS - 2;
              current = null;
              continue;
            end
          end
          void'(queue.pop_front());
          current.start_flit = next_seq;
        end
        area[32*n +: 32] = current.slots[offset];
        offset++;
        n++;
        packed_dws++;
        if (offset == current.slots.size()) begin
          if (current.want_null && current.start_flit != next_seq)
            nullify = 1'b1;
          current = null;
        end
      end
      return area;
    endfunction

    function flit_t make_flit(logic [1887:0] area, logic [1:0] flit_type, logic [1:0] command,
                              bit nullify, int seq);
      flit_t flit;
      flit = '0;
      flit[1887:0] = area;
      flit = put_dlp(flit, make_dlp(flit_type, prior_payload, command, nullify, 10'(seq), $urandom()));
      prior_payload = (flit_type == FT_PAYLOAD);
      return seal_flit(flit);
    endfunction

    // Next payload flit: replay first, then new TLPs
    function flit_t payload_flit(bit implicit_number, output int seq);
      logic [1887:0] area;
      bit nullify;
      if (replaying) begin
        seq = replay_pointer;
        area = replay_area[seq];
        nullify = replay_null[seq];
        replay_pointer = seq_next(replay_pointer);
        if (replay_pointer == next_seq)
          replaying = 1'b0;
        return make_flit(area, FT_PAYLOAD, CMD_EXPLICIT, nullify, seq);
      end
      if (explicit_next) begin
        implicit_number = 1'b0;
        explicit_next = 1'b0;
      end
      area = pack(nullify);
      seq = next_seq;
      replay_area[seq] = area;
      replay_null[seq] = nullify;
      next_seq = seq_next(next_seq);
      if (implicit_number)
        return make_flit(area, FT_PAYLOAD, CMD_ACK, nullify, $urandom_range(1, 1023));
      return make_flit(area, FT_PAYLOAD, CMD_EXPLICIT, nullify, seq);
    endfunction

    // IDLE and NOP flits carry junk in their TLP bytes
    function flit_t filler_flit(logic [1:0] flit_type);
      logic [1887:0] junk;
      for (int i = 0; i < 59; i++)
        junk[32*i +: 32] = $urandom();
      return make_flit(junk, flit_type, CMD_EXPLICIT, 1'b0, $urandom_range(0, 1023));
    endfunction

    // An explicit flit with any number, for duplicate and out-of-order cases
    function flit_t numbered_flit(int seq, logic [1887:0] area);
      return make_flit(area, FT_PAYLOAD, CMD_EXPLICIT, 1'b0, seq);
    endfunction

    // The flit after a Nak is numbered explicitly, as NAK_SCHEDULED needs
    function void replay_from(int seq);
      explicit_next = 1'b1;
      if (seq == next_seq)
        return;
      replay_pointer = seq;
      replaying = 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // Flow-control credit rules
  // ==========================================================================

  function automatic int ceil8(int value);
    return (value + 7) / 8;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Outstanding header credits allowed per class
  function automatic int header_cap(int cls);
    case (cls)
      CLS_P:   return 9;
      CLS_NP:  return 5;
      default: return 5;
    endcase
  endfunction

  // Lines that H headers and D data credits can take at most
  function automatic int credit_lines(int headers, int data);
    return ceil8(data) + min_int(headers, data);
  endfunction

  function automatic bit header_grant_ok(int cls, int headers, int data, int free_headers, int free_lines);
    return (headers + 1 <= header_cap(cls)) && (headers + 1 <= free_headers)
           && (credit_lines(headers + 1, data) <= free_lines);
  endfunction

  // Non-posted data steps only below the largest payload's credits
  localparam int NP_DATA_STEP_BELOW = 2;
  localparam int NP_DATA_MAX        = NP_DATA_STEP_BELOW - 1 + 8;

  // A data step keeps line room for the full header allowance
  function automatic bit data_grant_ok(int cls, int data, int free_lines);
    if (cls == CLS_NP && data >= NP_DATA_STEP_BELOW)
      return 1'b0;
    return credit_lines(header_cap(cls), data + 8) <= free_lines;
  endfunction

  // Header-only TLPs of one class that the grant rule lets in while none is
  // popped, stored round robin from the given bank on
  function automatic int headers_reachable(int cls, int first_bank);
    int free_slots[BANKS];
    int outstanding;
    int taken;
    int smallest;
    for (int b = 0; b < BANKS; b++)
      free_slots[b] = hdr_slots(cls);
    outstanding = 0;
    taken = 0;
    forever begin
      smallest = free_slots[0];
      for (int b = 1; b < BANKS; b++)
        smallest = min_int(smallest, free_slots[b]);
      while (outstanding + 1 <= min_int(smallest, header_cap(cls)))
        outstanding++;
      if (outstanding == 0)
        break;
      outstanding--;
      free_slots[(first_bank + taken) % BANKS]--;
      taken++;
    end
    return taken;
  endfunction

  // ==========================================================================
  // Self-check of the model
  // ==========================================================================

  // Known answers from tests/cases/check_fec_crc.py
  typedef struct {
    string       name;
    logic [63:0] first;
    logic [47:0] second;
  } known_answer_t;

  function automatic flit_t pattern_flit(string name);
    flit_t flit;
    flit = '0;
    for (int i = 0; i < 242; i++) begin
      if (name == "zeros")
        flit[8*i +: 8] = 8'h00;
      else if (name == "ones")
        flit[8*i +: 8] = 8'hFF;
      else
        flit[8*i +: 8] = 8'((i * 7 + 3) & 255);
    end
    return flit;
  endfunction

  function automatic int self_check(int rounds);
    known_answer_t answers[4];
    flit_t   flit;
    flit_t   sealed;
    flit_t   damaged;
    flit_t   fixed;
    check_t  check;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] value;
    int      errors;
    int      k;
    int      j;
    int      j2;
    errors = 0;
    answers[0] = '{"ramp",        64'he96fca8cce408ac6, 48'h47b37c37cc38};
    answers[1] = '{"zeros",       64'h2317ac720d4a7b4f, 48'hbe821f58a84a};
    answers[2] = '{"ones",        64'h1dfd02e726f081f7, 48'hdf016bd27ab8};
    answers[3] = '{"ramp_err100", 64'h5a,               48'h14};

    // Known answers
    for (int v = 0; v < 3; v++) begin
      sealed = seal_flit(pattern_flit(answers[v].name));
      if (stored_crc(sealed) != answers[v].first) begin
        $display("MODEL FAIL: CRC of %s is %h", answers[v].name, stored_crc(sealed));
        errors++;
      end
      for (int i = 0; i < 6; i++) begin
        if (sealed[8*(250+i) +: 8] != answers[v].second[47-8*i -: 8]) begin
          $display("MODEL FAIL: FEC byte %0d of %s", 250 + i, answers[v].name);
          errors++;
        end
      end
    end
    sealed = seal_flit(pattern_flit("ramp"));
    damaged = put_byte(sealed, 100, get_byte(sealed, 100) ^ 8'h5A);
    fec_syndromes(damaged, 1, s0, s1);
    if (s0 != answers[3].first[7:0] || s1 != answers[3].second[7:0]) begin
      $display("MODEL FAIL: syndromes %h %h", s0, s1);
      errors++;
    end
    if (gf_mul(gf_inv(8'h53), 8'h53) != 8'h01 || gf_alpha_pow(255) != 8'h01 || gf_alpha_pow(8) != 8'h1D) begin
      $display("MODEL FAIL: field arithmetic");
      errors++;
    end

    // Round trips with random errors
    for (int r = 0; r < rounds; r++) begin
      flit = '0;
      for (int i = 0; i < 64; i++)
        flit[32*i +: 32] = $urandom();
      sealed = seal_flit(flit);
      check = check_flit(sealed, fixed);
      if (check != 3'b001 || fixed != sealed) begin
        $display("MODEL FAIL: clean flit not clean");
        errors++;
      end

      // One byte in each interleave
      damaged = sealed;
      for (k = 0; k < 3; k++) begin
        j = $urandom_range(0, interleave_length(k) - 1);
        value = 8'($urandom_range(1, 255));
        damaged = inject_correctable(damaged, k, j, value);
      end
      check = check_flit(damaged, fixed);
      if (check != 3'b101 || fixed != sealed) begin
        $display("MODEL FAIL: three correctable bytes gave %b", check);
        errors++;
      end

      // Two bytes in one interleave
      k = $urandom_range(0, 2);
      j = $urandom_range(0, interleave_length(k) - 1);
      j2 = (j + 1 + $urandom_range(0, interleave_length(k) - 2)) % interleave_length(k);
      damaged = inject_uncorrectable(sealed, k, j, j2, 8'($urandom_range(1, 255)));
      check = check_flit(damaged, fixed);
      if (!check.uncorrectable || check.crc_ok) begin
        $display("MODEL FAIL: equal double error not uncorrectable");
        errors++;
      end

      // Clean FEC, bad CRC
      damaged = inject_crc_error(sealed, $urandom_range(0, 249), 8'($urandom_range(1, 255)));
      check = check_flit(damaged, fixed);
      if (check != 3'b000) begin
        $display("MODEL FAIL: CRC error gave %b", check);
        errors++;
      end
    end
    errors += self_check_sequence();
    errors += self_check_splitter();
    errors += self_check_credits();
    return errors;
  endfunction

  // Grants from reset into empty banks settle at the cap and, for data, at the
  // line region less the room of a full header allowance
  function automatic int self_check_credits();
    int expected_data;
    int headers;
    int data;
    bit header_step;
    bit data_step;
    int errors;
    errors = 0;
    for (int c = 0; c < 3; c++) begin
      expected_data = (c == CLS_NP) ? 8 : 8 * (line_slots(c) - header_cap(c));
      headers = 0;
      data = 0;
      for (int cycle = 0; cycle < 200; cycle++) begin
        header_step = header_grant_ok(c, headers, data, hdr_slots(c), line_slots(c));
        data_step = data_grant_ok(c, data, line_slots(c));
        headers += header_step;
        data += data_step ? 8 : 0;
      end
      if (headers != header_cap(c) || data != expected_data) begin
        $display("MODEL FAIL: class %0d settles at H %0d D %0d", c, headers, data);
        errors++;
      end

      // Header-only TLPs use every header credit, and the cap comes back
      for (int round = 0; round < 20; round++) begin
        headers = 0;
        data += data_grant_ok(c, data, line_slots(c)) ? 8 : 0;
        while (header_grant_ok(c, headers, data, hdr_slots(c), line_slots(c)))
          headers++;
      end
      if (headers != header_cap(c)) begin
        $display("MODEL FAIL: class %0d comes back to H %0d after header-only TLPs", c, headers);
        errors++;
      end
    end

    // A partner left with one non-posted data credit gets a step, with two none
    if (!data_grant_ok(CLS_NP, 1, line_slots(CLS_NP)) || data_grant_ok(CLS_NP, 2, line_slots(CLS_NP))) begin
      $display("MODEL FAIL: non-posted data step on a remainder of 1 or 2");
      errors++;
    end
    return errors;
  endfunction

  // Sequence rules on a short scripted exchange
  function automatic int self_check_sequence();
    receiver_c    receiver;
    transmitter_c sender;
    rx_result_t   result;
    flit_t        flit;
    int           seq;
    int           errors;
    errors = 0;
    receiver = new();
    sender = new();

    // Flits 1, 2 accepted
    for (int i = 0; i < 2; i++) begin
      flit = sender.payload_flit(1'b0, seq);
      result = receiver.whole_flit(flit, 0);
      if (!result.accepted || result.decision != DEC_ACK || int'(result.ack_seq) != i + 2)
        errors++;
    end

    // Flit 3 corrupted, flit 4 with PFP: one Nak(3), then 5 dropped
    flit = sender.payload_flit(1'b0, seq);
    result = receiver.whole_flit(inject_crc_error(flit, 10, 8'h01), 0);
    if (result.good || result.decision != DEC_NONE)
      errors++;
    flit = sender.payload_flit(1'b0, seq);
    result = receiver.whole_flit(flit, 0);
    if (result.decision != DEC_NAK || result.ack_seq != 10'd3)
      errors++;
    flit = sender.payload_flit(1'b0, seq);
    result = receiver.whole_flit(flit, 0);
    if (result.decision != DEC_NONE || result.accepted)
      errors++;

    // Explicit duplicate of 2 while the Nak is scheduled: Nak(3) again
    flit = sender.numbered_flit(2, '0);
    result = receiver.whole_flit(flit, 0);
    if (!result.duplicate || result.decision != DEC_NAK || result.ack_seq != 10'd3)
      errors++;

    // Replay 3, 4, 5 accepted
    sender.replay_from(3);
    for (int i = 3; i <= 5; i++) begin
      flit = sender.payload_flit(1'b0, seq);
      result = receiver.whole_flit(flit, 0);
      if (seq != i || !result.accepted || int'(result.ack_seq) != i + 1)
        errors++;
    end

    // Implicit number continues from L
    flit = sender.payload_flit(1'b1, seq);
    result = receiver.whole_flit(flit, 0);
    if (!result.accepted || result.ack_seq != 10'd7)
      errors++;

    // Duplicate of 4: dropped, Ack(7)
    flit = sender.numbered_flit(4, '0);
    result = receiver.whole_flit(flit, 0);
    if (!result.duplicate || result.decision != DEC_ACK || result.ack_seq != 10'd7)
      errors++;

    // Wrap: 1023 is followed by 1
    if (seq_next(1023) != 1 || seq_distance(1, 1023) != 1 || seq_distance(1023, 1) != 1022)
      errors++;
    if (errors != 0)
      $display("MODEL FAIL: %0d sequence rule checks", errors);
    return errors;
  endfunction

  // Packing and splitting round trip with spanning, nullify and NOP DWs
  function automatic int self_check_splitter();
    receiver_c    receiver;
    transmitter_c sender;
    rx_result_t   result;
    flit_t        flit;
    tlp_c         sent[$];
    tlp_c         t;
    int           seq;
    int           errors;
    int           count;
    errors = 0;
    receiver = new();
    sender = new();
    count = 0;
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0: t = build_tlp(T_MWR64, 1 + $urandom_range(0, 127), $urandom(), $urandom(), $urandom(), 5'($urandom()), 3'b000, 3'd0);
        1: t = build_tlp(T_MRD32, 4, $urandom(), $urandom(), 32'h0, 5'b00000, 3'b000, 3'd0);
        2: t = build_tlp(T_CPLD, 16, $urandom(), {16'h0100, 3'b000, 1'b0, 12'd64}, 32'h0, 5'b00011, 3'b010, 3'd0);
        3: t = build_tlp(T_MWR32, 200, $urandom(), $urandom(), 32'h0, 5'b00000, 3'b000, 3'd0);
        default: t = build_tlp(T_MSG, 0, $urandom(), $urandom(), $urandom(), 5'b00000, 3'b000, 3'd0);
      endcase
      t.want_null = (i == 7);
      sender.queue.push_back(t);
      sent.push_back(t);
    end
    while (sender.busy()) begin
      flit = sender.payload_flit(1'b0, seq);
      result = receiver.whole_flit(flit, 0);
      if (!result.accepted)
        errors++;
    end
    if (receiver.splitter.done.size() != sent.size()) begin
      $display("MODEL FAIL: %0d TLPs split of %0d", receiver.splitter.done.size(), sent.size());
      return errors + 1;
    end
    for (int i = 0; i < sent.size(); i++) begin
      t = receiver.splitter.done[i];
      if (t.slots != sent[i].slots || t.malformed != (i % 5 == 3) || t.nullified != (i == 7))
        errors++;
      if (!t.malformed) begin
        if (t.bank != count % 4)
          errors++;
        count++;
      end
    end
    if (errors != 0)
      $display("MODEL FAIL: %0d splitter checks", errors);
    return errors;
  endfunction

endpackage
