// Transaction-level reference model of the kvu_engine and the bench's shared types
package kvu_ref_pkg;

  // Opcodes and statuses
  localparam logic [3:0] OP_GET = 4'd1;
  localparam logic [3:0] OP_PUT = 4'd2;
  localparam logic [3:0] OP_DELETE = 4'd3;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_NOT_FOUND = 4'd1;
  localparam logic [3:0] ST_FULL = 4'd2;
  localparam logic [3:0] ST_RETRY_LIMIT = 4'd3;
  localparam logic [3:0] ST_MALFORMED = 4'd4;
  localparam logic [3:0] ST_ERROR = 4'd5;

  // Sizes
  localparam int SLOTS = 8;
  localparam int MAX_VALUE_BYTES = 128;
  localparam int RING_BITS = 224;
  localparam int LOG_PAGE_UNITS = 128;
  localparam logic [5:0] LOG_WRITE_ID = 6'd62;
  localparam logic [5:0] SLOT_WRITE_ID = 6'd63;

  // AXI access kinds
  localparam int ACCESS_LOG_WRITE = 0;
  localparam int ACCESS_SLOT_WRITE = 1;
  localparam int ACCESS_FILL = 2;
  localparam int ACCESS_HEADER_READ = 3;

  typedef struct packed {
    logic [13:0] zero;
    logic [33:0] bucket;
    logic [39:0] pointer;
    logic [11:0] version;
    logic [2:0] position;
    logic more;
    logic [3:0] opcode;
    logic [3:0] status;
    logic [15:0] tag;
  } completion_t;

  typedef struct packed {
    logic [39:0] pointer;
    logic [11:0] version;
    logic [11:0] fingerprint;
  } slot_t;

  typedef struct packed {
    logic [7:0] retry_limit;
    logic [47:0] log_limit;
    logic [47:0] log_base;
    logic [5:0] table_bits;
    logic [47:0] table_base;
    logic [63:0] hash_seed;
  } ring_config_t;

  function automatic ring_config_t default_config();
    ring_config_t configuration;
    configuration = '0;
    configuration.retry_limit = 8'd15;
    return configuration;
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      ST_OK: return "OK";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_FULL: return "FULL";
      ST_RETRY_LIMIT: return "RETRY_LIMIT";
      ST_MALFORMED: return "MALFORMED";
      ST_ERROR: return "ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string completion_text(completion_t completion);
    return $sformatf("tag %04h %s op %0d bucket %0h pos %0d ver %0d ptr %0h more %0d zero %0h",
                     completion.tag, status_name(completion.status), completion.opcode,
                     completion.bucket, completion.position, completion.version,
                     completion.pointer, completion.more, completion.zero);
  endfunction

  // Hash
  function automatic logic [63:0] rotl(logic [63:0] value, int unsigned amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] key_hash(logic [127:0] key, logic [63:0] seed);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] u;
    logic [63:0] v;
    a = key[63:0] ^ seed;
    b = key[127:64] ^ {seed[31:0], seed[63:32]};
    u = a + rotl(b, 23);
    v = b ^ rotl(a, 41);
    return (u ^ rotl(v, 13)) + (v >> 7);
  endfunction

  function automatic logic [33:0] hash_bucket(logic [63:0] hash, logic [5:0] table_bits);
    int unsigned bits;
    logic [34:0] mask;
    bits = (table_bits > 34) ? 34 : table_bits;
    mask = (35'd1 << bits) - 35'd1;
    return hash[33:0] & mask[33:0];
  endfunction

  function automatic logic [47:0] bucket_address(ring_config_t configuration, logic [33:0] bucket);
    return {configuration.table_base[47:6], 6'd0} + {8'd0, bucket, 6'd0};
  endfunction

  // Pseudo-random numbers, identical in every simulator. Constructors here take no
  // arguments, because this version of Verilator passes constructor arguments
  // without truncating them to their declared width.
  class kvu_random;
    logic [63:0] state;

    function new();
      state = 64'h9e37_79b9_7f4a_7c15;
    endfunction

    function void seed(logic [63:0] value);
      state = value ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      int unsigned high;
      if (limit == 0) return 0;
      value = next64();
      high = value[63:32];
      return high % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // Concatenation operands have no defined order of evaluation, so draw one at a time
    function logic [127:0] key();
      logic [127:0] value;
      value[63:0] = next64();
      value[127:64] = next64();
      return value;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64 * i +: 64] = next64();
      return value;
    endfunction
  endclass

  // One request as the transport sends it
  class kvu_request;
    logic [15:0] tag;
    logic [3:0] opcode;
    logic [2:0] start;
    logic [15:0] length;
    logic [127:0] key;
    logic [255:0] beats[$];
    bit last[$];

    // decided when the header beat is accepted
    longint arrival_cycle;
    logic [33:0] bucket;
    logic [11:0] fingerprint;
    logic [47:0] bucket_address;
    logic [39:0] pointer;
    bit ordered;
    bit beat_count_wrong;
    logic [3:0] reject_status;
    bit must_fail;
    bit may_fail;
    bit retry_allowed;

    function new();
      tag = '0;
      opcode = '0;
      key = '0;
      length = '0;
      start = '0;
      arrival_cycle = 0;
      bucket = '0;
      fingerprint = '0;
      bucket_address = '0;
      pointer = '0;
      ordered = 0;
      beat_count_wrong = 0;
      reject_status = ST_OK;
      must_fail = 0;
      may_fail = 0;
      retry_allowed = 0;
    endfunction

    function void setup(logic [15:0] tag, logic [3:0] opcode, logic [127:0] key, logic [15:0] length,
                        logic [2:0] start);
      this.tag = tag;
      this.opcode = opcode;
      this.key = key;
      this.length = length;
      this.start = start;
    endfunction

    function int value_beats();
      return (int'(length) + 31) / 32;
    endfunction

    // Header and value beats of a well-formed packet, with noise in the ignored header bits when asked
    function void build(kvu_random random, bit noise);
      logic [255:0] header;
      logic [63:0] filler;
      int count;
      header = '0;
      header[3:0] = opcode;
      header[10:8] = start;
      header[31:16] = tag;
      header[47:32] = length;
      header[255:128] = key;
      if (noise) begin
        filler = random.next64();
        header[7:4] = filler[3:0];
        header[15:11] = filler[8:4];
        header[127:64] = random.next64();
        header[63:48] = filler[63:48];
      end
      beats.delete();
      last.delete();
      beats.push_back(header);
      last.push_back(1'b0);
      count = (opcode == OP_PUT) ? value_beats() : 0;
      for (int i = 0; i < count; i++) begin
        beats.push_back(random.beat());
        last.push_back(1'b0);
      end
      last[last.size() - 1] = 1'b1;
    endfunction

    // Beats after the header
    function int beats_after_header();
      return beats.size() - 1;
    endfunction

    function logic [255:0] record_header();
      return {key, 80'd0, length, tag, 12'd0, OP_PUT};
    endfunction
  endclass

  // Host memory as the specification leaves it: table slots, log records, configuration
  class kvu_ref_model;
    ring_config_t configuration;
    ring_config_t held;
    bit log_open;
    logic [42:0] tail;
    logic [63:0] slots[logic [47:0]];
    logic [127:0] record_key[logic [39:0]];
    logic [15:0] record_tag[logic [39:0]];
    logic [47:0] record_bucket[logic [39:0]];

    function new();
      configuration = default_config();
      held = default_config();
      log_open = 0;
      tail = '0;
    endfunction

    // A ring load that the core applies
    function void apply_load(ring_config_t loaded);
      bit bounds_changed;
      bounds_changed = (loaded.log_base != configuration.log_base) || (loaded.log_limit != configuration.log_limit);
      if (bounds_changed || !log_open) tail = loaded.log_base[47:5];
      log_open = (loaded.log_base != 0);
      configuration = loaded;
      held = loaded;
    endfunction

    // The ring's holding registers go back to their defaults
    function void ring_reset();
      held = default_config();
    endfunction

    // The core refreshes the held configuration and keeps the log closed
    function void core_reset();
      configuration = held;
      log_open = 0;
    endfunction

    function void hash(logic [127:0] key, output logic [33:0] bucket, output logic [11:0] fingerprint);
      logic [63:0] value;
      value = key_hash(key, configuration.hash_seed);
      bucket = hash_bucket(value, configuration.table_bits);
      fingerprint = value[63:52];
    endfunction

    function logic [63:0] read_slot(logic [47:0] address);
      if (slots.exists(address)) return slots[address];
      return '0;
    endfunction

    function void write_slot(logic [47:0] address, logic [63:0] word);
      slots[address] = word;
    endfunction

    function logic [127:0] key_at(logic [39:0] pointer);
      if (record_key.exists(pointer)) return record_key[pointer];
      return '0;
    endfunction

    // Ingress decisions, taken in arrival order when the header beat is accepted
    function void arrive(kvu_request request, bit header_last, int beats_after);
      logic [42:0] start;
      logic [42:0] units;
      logic [42:0] limit;
      hash(request.key, request.bucket, request.fingerprint);
      request.bucket_address = bucket_address(configuration, request.bucket);
      request.ordered = 0;
      request.beat_count_wrong = 0;
      request.reject_status = ST_OK;
      request.pointer = '0;
      if (request.opcode != OP_GET && request.opcode != OP_PUT && request.opcode != OP_DELETE) begin
        request.reject_status = ST_MALFORMED;
      end else if (request.opcode != OP_PUT) begin
        if (request.length != 0 || !header_last) request.reject_status = ST_MALFORMED;
        else request.ordered = 1;
      end else if (request.length > MAX_VALUE_BYTES || (header_last != (request.length == 0))) begin
        // The header's tlast must match the length: set for an empty value, clear for any other
        request.reject_status = ST_MALFORMED;
      end else if (!log_open) begin
        request.reject_status = (beats_after != request.value_beats()) ? ST_MALFORMED : ST_FULL;
      end else begin
        units = 43'(1 + request.value_beats());
        start = tail;
        if (43'(start % LOG_PAGE_UNITS) + units > LOG_PAGE_UNITS) start = (start / LOG_PAGE_UNITS + 1) * LOG_PAGE_UNITS;
        limit = (configuration.log_limit[47:45] != 0) ? 43'(1) << 40 : configuration.log_limit[47:5];
        if (start + units > limit) begin
          // Refused log space: a wrong beat count still reports MALFORMED
          request.reject_status = (beats_after != request.value_beats()) ? ST_MALFORMED : ST_FULL;
        end else begin
          request.pointer = 40'(start);
          tail = start + units;
          request.ordered = 1;
          request.beat_count_wrong = (beats_after != request.value_beats());
          if (!request.beat_count_wrong) begin
            record_key[request.pointer] = request.key;
            record_tag[request.pointer] = request.tag;
            record_bucket[request.pointer] = request.bucket_address;
          end
        end
      end
    endfunction

    // Completion of a request that does not change the table
    function completion_t failure(kvu_request request, logic [3:0] status);
      completion_t completion;
      completion = '0;
      completion.tag = request.tag;
      completion.opcode = request.opcode;
      completion.status = status;
      if (status != ST_MALFORMED) completion.bucket = request.bucket;
      return completion;
    endfunction

    // Expected completion of a request taking effect now, and its slot write
    function completion_t predict(kvu_request request, output bit writes, output logic [47:0] address,
                                  output logic [63:0] word);
      completion_t completion;
      slot_t slot[SLOTS];
      slot_t changed;
      int first;
      int next;
      int found;
      int empty;
      int target;
      writes = 0;
      address = '0;
      word = '0;
      if (!request.ordered) return failure(request, request.reject_status);
      if (request.beat_count_wrong) return failure(request, ST_MALFORMED);

      for (int position = 0; position < SLOTS; position++)
        slot[position] = read_slot(request.bucket_address + 48'(8 * position));

      first = -1;
      next = -1;
      found = -1;
      empty = -1;
      for (int position = 0; position < SLOTS; position++) begin
        if (slot[position].pointer != 0 && slot[position].fingerprint == request.fingerprint) begin
          if (position >= request.start) begin
            if (first < 0) first = position;
            else if (next < 0) next = position;
          end
          if (found < 0 && key_at(slot[position].pointer) == request.key) found = position;
        end
        if (empty < 0 && slot[position].pointer == 0) empty = position;
      end

      if (request.opcode == OP_GET) begin
        if (first < 0) return failure(request, ST_NOT_FOUND);
        completion = failure(request, ST_OK);
        completion.position = 3'(first);
        completion.version = slot[first].version;
        completion.pointer = slot[first].pointer;
        completion.more = (next >= 0);
        return completion;
      end

      if (found >= 0) target = found;
      else if (request.opcode == OP_PUT && empty >= 0) target = empty;
      else return failure(request, (request.opcode == OP_PUT) ? ST_FULL : ST_NOT_FOUND);

      changed.version = slot[target].version + 12'd1;
      if (request.opcode == OP_PUT) begin
        changed.pointer = request.pointer;
        changed.fingerprint = request.fingerprint;
      end else begin
        changed.pointer = '0;
        changed.fingerprint = '0;
      end
      completion = failure(request, ST_OK);
      completion.position = 3'(target);
      completion.version = changed.version;
      completion.pointer = changed.pointer;
      writes = 1;
      address = request.bucket_address + 48'(8 * target);
      word = changed;
      return completion;
    endfunction
  endclass

  // One AXI burst held by the memory model
  class kvu_axi_access;
    logic [5:0] id;
    logic [47:0] address;
    logic [7:0] length;
    int kind;
    bit fail;
    longint accepted;
    longint due;
    int sent;
    logic [255:0] data[$];
    logic [31:0] strobe[$];

    function new();
      id = '0;
      address = '0;
      length = '0;
      kind = 0;
      accepted = 0;
      fail = 0;
      due = 0;
      sent = 0;
    endfunction

    function void setup(logic [5:0] id, logic [47:0] address, logic [7:0] length, int kind, longint accepted);
      this.id = id;
      this.address = address;
      this.length = length;
      this.kind = kind;
      this.accepted = accepted;
    endfunction
  endclass

  // Requests of one bucket in arrival order
  class kvu_bucket_order;
    kvu_request pending[$];
  endclass

endpackage
