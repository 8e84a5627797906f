// Reference model of the engine as seen at its ports, with the host memory behind the AXI slave
package athenry_bpe_model_pkg;

  // Codes

  // Remainder of message(x) * x^12 modulo g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, for the low bits of message
  function automatic logic [11:0] bch_check(input logic [63:0] message, input int bits);
    logic [11:0] remainder;
    logic feedback;
    remainder = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = remainder[11] ^ message[i];
      remainder = {remainder[10:0], 1'b0};
      if (feedback)
        remainder ^= 12'h539;
    end
    return remainder;
  endfunction

  // 64-bit header with BCH check bits in [12:1] and even parity in [0]
  function automatic logic [63:0] with_hec(input logic [50:0] fields);
    logic [63:0] word;
    word = {fields, bch_check(64'(fields), 51), 1'b0};
    word[0] = ^word[63:1];
    return word;
  endfunction

  // Intake check: bits [63:1] read as a polynomial must divide by g(x), and the parity must be even
  function automatic bit hec_good(input logic [63:0] word);
    logic [12:0] remainder;
    remainder = '0;
    for (int i = 63; i >= 1; i--) begin
      remainder = {remainder[11:0], word[i]};
      if (remainder[12])
        remainder ^= 13'h1539;
    end
    return remainder == 0 && ^word == 1'b0;
  endfunction

  function automatic logic [63:0] allocation(input int alloc_id, input bit dbru, input bit ploamu,
                                             input int start, input int size, input bit fwi, input int profile);
    logic [50:0] fields;
    fields = {alloc_id[13:0], dbru, ploamu, start[15:0], size[15:0], fwi, profile[1:0]};
    return with_hec(fields);
  endfunction

  function automatic logic [63:0] xgem_header(input int pli, input int port, input bit last);
    logic [50:0] fields;
    fields = {pli[13:0], 2'b00, port[15:0], 18'd0, last};
    return with_hec(fields);
  endfunction

  function automatic logic [31:0] burst_header(input int onu_id, input int ind);
    logic [31:0] header;
    header = {onu_id[9:0], ind[8:0], bch_check(64'({onu_id[9:0], ind[8:0]}), 19), 1'b0};
    header[0] = ^header[31:1];
    return header;
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, most significant bit first, zero start
  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ data[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  localparam logic [127:0] IDLE_WORD = 128'h9E290000_FFFF0000_9E290000_FFFF0000;
  localparam logic [63:0] IDLE8 = 64'h0000_FFFF_0000_299E;
  localparam logic [63:0] IDLE12 = 64'h0010_FFFF_0000_268D;

  // Register map

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] PLOAM_CTRL = 12'h010;
  localparam logic [11:0] PLOAMU_0 = 12'h040;
  localparam logic [11:0] COUNTERS = 12'h080;
  localparam logic [11:0] QUEUES = 12'h100;
  localparam logic [11:0] Q_ALLOC = 12'h00;
  localparam logic [11:0] Q_BASE = 12'h04;
  localparam logic [11:0] Q_SIZE = 12'h08;
  localparam logic [11:0] Q_PRODUCER = 12'h0C;
  localparam logic [11:0] Q_CONSUMER = 12'h10;
  localparam logic [11:0] Q_OCCUPANCY = 12'h14;

  typedef enum int {
    HEC_DROP, UNMATCHED, ORDER_DROP, SMALL_DROP, FLAG_AFTER_COMMIT, FLAG_MISS, UNDERRUN, AXI_ERROR,
    PLOAM_SENT, REWIND_DONE, BURST_DONE, CHAIN_DROP
  } event_t;

  localparam int EVENT_COUNT = 12;
  localparam int COUNTER_COUNT = 12;
  localparam string COUNTER_NAMES[COUNTER_COUNT] = '{"HEC_DROP_COUNT", "UNMATCHED_COUNT", "ORDER_DROP_COUNT",
      "SMALL_DROP_COUNT", "FLAG_AFTER_COMMIT_COUNT", "FLAG_MISS_COUNT", "UNDERRUN_COUNT", "AXI_ERROR_COUNT",
      "BURST_COUNT", "WORD_COUNT", "REWIND_COUNT", "CHAIN_DROP_COUNT"};

  // StartTime of a structure that continues the burst of the one before it
  localparam int CHAINED = 16'hFFFF;
  localparam int CHAIN_GAP = 64;
  localparam int CHAIN_LIMIT = 16;
  localparam int BURST_LIMIT = 32767;

  function automatic logic [11:0] queue_register(input int queue, input logic [11:0] offset);
    return QUEUES + 12'(32 * queue) + offset;
  endfunction

  // Stimulus random numbers

  // xorshift64*, so that a run draws the same stimulus whatever the simulator's own seed
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value;
      value = next();
      return low + int'(value[62:31] % (64'(high - low) + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Host memory

  typedef struct {
    int unsigned low;
    int unsigned high;
  } region_t;

  class host_memory;
    bit [127:0] beats[int unsigned];
    region_t rings[$];
    int unsigned buffer_low;
    int unsigned buffer_high;

    function new();
      clear();
    endfunction

    function void write_byte(int unsigned address, bit [7:0] value);
      bit [127:0] beat;
      beat = beats.exists(address >> 4) ? beats[address >> 4] : '0;
      beat[8 * address[3:0] +: 8] = value;
      beats[address >> 4] = beat;
    endfunction

    function bit [7:0] read_byte(int unsigned address);
      if (!beats.exists(address >> 4))
        return 8'h00;
      return beats[address >> 4][8 * address[3:0] +: 8];
    endfunction

    function bit [127:0] read_beat(int unsigned address);
      return beats.exists(address >> 4) ? beats[address >> 4] : '0;
    endfunction

    // Random bytes over a buffer, a whole beat at a time where it can
    function void fill_random(int unsigned address, int unsigned bytes, random_source source);
      int unsigned last;
      last = address + bytes;
      while (address < last) begin
        if (address[3:0] == 0 && address + 16 <= last) begin
          beats[address >> 4] = {source.next(), source.next()};
          address += 16;
        end else begin
          write_byte(address, 8'(source.next()));
          address++;
        end
      end
    endfunction

    function void write_word64(int unsigned address, bit [63:0] value);
      for (int i = 0; i < 8; i++)
        write_byte(address + i, value[8 * i +: 8]);
    endfunction

    function bit [63:0] read_word64(int unsigned address);
      bit [63:0] value;
      for (int i = 0; i < 8; i++)
        value[8 * i +: 8] = read_byte(address + i);
      return value;
    endfunction

    function void add_ring(int unsigned address, int unsigned bytes);
      region_t region;
      region.low = address;
      region.high = address + bytes;
      rings.push_back(region);
    endfunction

    // Buffers are placed one after another, so they form one readable area
    function void add_buffer(int unsigned address, int unsigned bytes);
      if (buffer_low == 0 || address < buffer_low)
        buffer_low = address & ~32'hF;
      if (address + bytes > buffer_high)
        buffer_high = (address + bytes + 15) & ~32'hF;
    endfunction

    // 0: outside every ring and buffer, 1: descriptor ring, 2: buffer
    function int kind(int unsigned address, int unsigned bytes);
      foreach (rings[i])
        if (address >= rings[i].low && address + bytes <= rings[i].high)
          return 1;
      if (address >= buffer_low && address + bytes <= buffer_high)
        return 2;
      return 0;
    endfunction

    function void clear();
      beats.delete();
      rings.delete();
      buffer_low = 0;
      buffer_high = 0;
    endfunction
  endclass

  // Grants

  typedef struct {
    int index;
    int offset;
  } position_t;

  typedef struct {
    int unsigned address;
    int pli;
    int port;
    bit last;
  } frame_t;

  typedef enum int {WAITING, COMMITTED, STARTED, ENDED} grant_state_t;

  class grant;
    int id;
    int queue;
    int frame_count;
    int start;
    int size;
    int words;
    bit dbru;
    bit ploamu;
    bit fwi;
    int profile;
    longint due;

    // chain as the intake passed it: the grant continues the burst of its predecessor
    bit chained;
    grant predecessor;

    grant_state_t state;
    longint taken_at;
    bit flagged;
    bit deleted;
    bit reached;
    int epoch;

    // burst: the opening grant holds every grant of its burst and the burst's words
    bit opening;
    grant head;
    grant members[$];
    int burst_words;
    int first_word;
    int last_word;

    // fit
    position_t begin_position;
    position_t end_position;
    frame_t frames[$];
    int units;
    int ring_first;
    int ring_words;
    int frames_end;
    int last_frame_word[$];

    // a later grant of the same queue in the burst of a grant flagged during its words sends idle words in place
    // of its frames; while that flag's outcome is open, either is accepted
    bit silenced;
    bit maybe_silenced;

    // open frame after each ring word, for the closing frame after an underrun
    bit open_frame[];
    int open_port[];

    // burst as seen, on the opening grant
    logic [127:0] expected[];
    int underrun_at;
    bit after_underrun;
    logic [31:0] bip;

    // own words as seen
    int strobes_left;
    longint first_strobe;
    longint last_strobe;
    longint flag_pending_since;

    // overhead words when the grant opens a burst
    function int opening_overhead();
      return 2 + 3 * ploamu + dbru;
    endfunction

    function int overhead();
      return opening ? opening_overhead() : 1 + dbru;
    endfunction

    function string name();
      return $sformatf("grant %0d (queue %0d, frame %0d, StartTime %0d, %0d words%0s)", id, queue, frame_count, start,
                       words, chained ? ", chained" : "");
    endfunction
  endclass

  // The engine at its ports

  class bpe_model;
    host_memory memory;

    // register mirror
    bit enable;
    int onu_id;
    int ind;
    logic [31:0] ploam[12];
    int alloc_id[16];
    bit match[16];
    int unsigned base[16];
    int size_log2[16];
    int producer[16];
    int occupancy[16];
    bit ploam_pending;
    bit [EVENT_COUNT-1:0] irq_enable;

    // queue positions
    position_t fetch[16];
    position_t retired[16];

    grant grants[$];
    int next_id;
    bit [39:0] reads_expected[$];
    longint counters[COUNTER_COUNT];
    bit [EVENT_COUNT-1:0] events;
    bit [EVENT_COUNT-1:0] events_either;
    int flags_after;
    bit queue_flagged[16];
    bit underrun_pending;
    bit stopping;
    longint idle_from;

    // open chain in the intake, the grant of the last structure to pass its checks, and whether the table
    // dropped that structure
    bit chain_open;
    int chain_frame;
    int chain_start;
    int chain_end;
    int chain_grants;
    int chain_words;
    grant chain_last;
    bit chain_last_dropped;
    longint now;
    string complaint;

    function new(host_memory memory);
      this.memory = memory;
      reset();
    endfunction

    function void reset();
      enable = 0;
      onu_id = 0;
      ind = 0;
      foreach (ploam[i])
        ploam[i] = '0;
      for (int q = 0; q < 16; q++) begin
        alloc_id[q] = 0;
        match[q] = 0;
        base[q] = 0;
        size_log2[q] = 2;
        producer[q] = 0;
        occupancy[q] = 0;
        fetch[q] = '{0, 0};
        retired[q] = '{0, 0};
      end
      ploam_pending = 0;
      irq_enable = '0;
      grants.delete();
      reads_expected.delete();
      foreach (counters[i])
        counters[i] = 0;
      events = '0;
      events_either = '0;
      flags_after = 0;
      foreach (queue_flagged[q])
        queue_flagged[q] = 0;
      underrun_pending = 0;
      stopping = 0;
      idle_from = -1;
      chain_open = 0;
      chain_last = null;
      chain_last_dropped = 0;
    endfunction

    function void count(event_t which);
      events[which] = 1'b1;
      case (which)
        HEC_DROP, UNMATCHED, ORDER_DROP, SMALL_DROP, FLAG_AFTER_COMMIT, FLAG_MISS, UNDERRUN, AXI_ERROR:
          counters[int'(which)]++;
        BURST_DONE:
          counters[8]++;
        REWIND_DONE:
          counters[10]++;
        CHAIN_DROP:
          counters[11]++;
        default: ;
      endcase
    endfunction

    // Register writes as they land
    function void mirror(logic [11:0] address, logic [31:0] value);
      int queue;
      logic [11:0] offset;
      address[1:0] = 2'b00;
      if (address == CTRL) begin
        enable = value[0];
        onu_id = value[13:4];
        ind = value[24:16];
      end else if (address == IRQ_STATUS) begin
        events &= ~value[EVENT_COUNT-1:0];
        events_either &= ~value[EVENT_COUNT-1:0];
      end else if (address == IRQ_ENABLE) begin
        irq_enable = value[EVENT_COUNT-1:0];
      end else if (address == PLOAM_CTRL) begin
        if (value[0])
          ploam_pending = 1;
      end else if (address >= PLOAMU_0 && address < PLOAMU_0 + 48) begin
        ploam[(address - PLOAMU_0) / 4] = value;
      end else if (address >= QUEUES && address < QUEUES + 512) begin
        queue = (address - QUEUES) / 32;
        offset = (address - QUEUES) % 32;
        case (offset)
          Q_ALLOC: begin
            alloc_id[queue] = value[13:0];
            match[queue] = value[16];
          end
          Q_BASE: base[queue] = {value[31:5], 5'd0};
          Q_SIZE: size_log2[queue] = value[3:0];
          Q_PRODUCER: producer[queue] = value[15:0];
          Q_OCCUPANCY: occupancy[queue] = value[23:0];
          default: ;
        endcase
      end
    endfunction

    // Reset values and read masks of the register map; returns 0 for an unmapped address
    function bit readable(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
      int queue;
      logic [11:0] offset;
      address[1:0] = 2'b00;
      value = '0;
      mask = '0;
      if (address == CTRL) begin
        value = {7'd0, 9'(ind), 2'd0, 10'(onu_id), 3'd0, enable};
        mask = 32'h01FF_3FF1;
      end else if (address == IRQ_STATUS) begin
        value = {20'd0, events};
        mask = 32'hFFF;
      end else if (address == IRQ_ENABLE) begin
        value = {20'd0, irq_enable};
        mask = 32'hFFF;
      end else if (address == PLOAM_CTRL) begin
        value = {31'd0, ploam_pending};
        mask = 32'h1;
      end else if (address >= PLOAMU_0 && address < PLOAMU_0 + 48) begin
        value = ploam[(address - PLOAMU_0) / 4];
        mask = '1;
      end else if (address >= COUNTERS && address < COUNTERS + 4 * COUNTER_COUNT) begin
        value = 32'(counters[(address - COUNTERS) / 4]);
        mask = '1;
      end else if (address >= QUEUES && address < QUEUES + 512) begin
        queue = (address - QUEUES) / 32;
        offset = (address - QUEUES) % 32;
        case (offset)
          Q_ALLOC: begin
            value = {15'd0, match[queue], 2'd0, 14'(alloc_id[queue])};
            mask = 32'h0001_3FFF;
          end
          Q_BASE: begin
            value = base[queue];
            mask = 32'hFFFF_FFE0;
          end
          Q_SIZE: begin
            value = size_log2[queue];
            mask = 32'hF;
          end
          Q_PRODUCER: begin
            value = 32'(producer[queue] % 65536);
            mask = 32'hFFFF;
          end
          Q_CONSUMER: begin
            value = 32'(retired[queue].index % 65536);
            mask = 32'hFFFF;
          end
          Q_OCCUPANCY: begin
            value = occupancy[queue];
            mask = 32'hFF_FFFF;
          end
          default: return address != STATUS ? 0 : 1;
        endcase
      end else begin
        return address == STATUS;
      end
      return 1;
    endfunction

    function int ring_size(int queue);
      return 1 << (size_log2[queue] < 2 ? 2 : size_log2[queue]);
    endfunction

    function bit [63:0] descriptor(int queue, int index);
      return memory.read_word64(base[queue] + 8 * (index % ring_size(queue)));
    endfunction

    // Intake

    // Returns the new grant, or null when the structure is discarded or dropped. accepted_at is the edge that
    // took the structure, and gap the intake's count of quiet edges before it.
    function grant intake(logic [63:0] data, int frame_count, bit first, int gap, bit operation, longint accepted_at);
      grant entry;
      int queue;
      int size;
      int words;
      int overhead;
      int start;
      bit chained;
      bit continues;
      longint insert_at;

      if (gap >= CHAIN_GAP)
        chain_open = 0;
      if (!enable || !operation || stopping) begin
        chain_open = 0;
        return null;
      end
      if (!hec_good(data)) begin
        count(HEC_DROP);
        chain_open = 0;
        return null;
      end
      queue = -1;
      for (int q = 15; q >= 0; q--)
        if (match[q] && alloc_id[q] == data[63:50])
          queue = q;
      if (queue < 0) begin
        count(UNMATCHED);
        chain_open = 0;
        return null;
      end
      chained = data[47:32] == CHAINED;
      size = data[31:16];
      words = (size + 3) / 4;
      continues = chained && chain_open && chain_frame == frame_count % 4 && !first && chain_end < CHAINED &&
                  (chain_end - chain_start) % 4 == 0 && chain_words + words <= BURST_LIMIT;
      if (chained && !continues) begin
        count(CHAIN_DROP);
        chain_open = 0;
        return null;
      end
      overhead = continues ? 1 + data[49] : 2 + 3 * data[48] + data[49];
      if (words < overhead) begin
        count(SMALL_DROP);
        chain_open = 0;
        return null;
      end

      // the structure passed, so it continues the open chain or opens a new one; a chain closes at 16 grants
      start = continues ? chain_end : int'(data[47:32]);
      if (continues) begin
        chain_grants++;
        chain_words += words;
      end else begin
        chain_grants = 1;
        chain_words = words;
        chain_frame = frame_count % 4;
        chain_start = start;
      end
      chain_open = chain_grants < CHAIN_LIMIT;
      chain_end = start + size;
      if (continues && (chain_last_dropped || chain_last.state == ENDED)) begin
        count(CHAIN_DROP);
        return null;
      end

      entry = new();
      entry.id = next_id++;
      entry.queue = queue;
      entry.frame_count = frame_count;
      entry.start = start;
      entry.size = size;
      entry.words = words;
      entry.dbru = data[49];
      entry.ploamu = data[48];
      entry.fwi = data[15];
      entry.profile = data[14:13];
      entry.chained = continues;
      entry.predecessor = continues ? chain_last : null;
      entry.state = WAITING;
      entry.taken_at = -1;
      entry.underrun_at = -1;
      entry.last_strobe = -1;
      entry.flag_pending_since = -1;

      // The table sees the structure two cycles after the edge that took it, or three if the scheduler
      // takes a grant in that cycle, since no insert happens together with a take.
      insert_at = accepted_at + 2;
      foreach (grants[i])
        if (grants[i].taken_at == insert_at)
          insert_at++;

      // A key not later than a scheduled grant is out of order. The bench sends such a key only against
      // a grant whose schedule the PHY holds, or one whose take cycle is known below.
      foreach (grants[i])
        if (grants[i].state != ENDED && !grants[i].deleted && !later(entry, grants[i]) &&
            (grants[i].state != WAITING || grants[i].taken_at >= 0 && grants[i].taken_at < insert_at)) begin
          count(ORDER_DROP);
          chain_last_dropped = 1;
          return null;
        end
      for (int i = 0; i <= grants.size(); i++)
        if (i == grants.size() || later(grants[i], entry)) begin
          grants.insert(i, entry);
          break;
        end
      chain_last = entry;
      chain_last_dropped = 0;

      // In an engine that the bench has marked idle (empty table, scheduler free, no rewind) the first
      // grant is taken from the head register in the cycle after its insert.
      if (idle_from >= 0 && accepted_at >= idle_from) begin
        entry.taken_at = insert_at + 1;
        idle_from = -1;
      end
      return entry;
    endfunction

    // A falling alloc_operation starts a stop and closes the open chain
    function void stop();
      stopping = 1;
      chain_open = 0;
    endfunction

    function bit later(grant first, grant second);
      if (first.frame_count != second.frame_count)
        return first.frame_count > second.frame_count;
      return first.start > second.start;
    endfunction

    // Flags and stops

    // A flag sampled more than two edges before the edge that samples the last strobe of a grant's own words
    // counts as during the grant, more than two after as after it, and in between the order is free; the
    // bench then learns the outcome from whether a rewind follows. strobes_left counts from the strobe
    // sampled at this edge or the next, so three or more left is certainly during. After the grant, whether
    // its end was already reported decides between FLAG_AFTER_COMMIT and FLAG_MISS, which the ports do not
    // show, so such flags count as one or the other.
    function void flag(int frame, int start);
      bit found;
      found = 0;
      foreach (grants[i]) begin
        grant entry;
        entry = grants[i];
        if (entry.deleted || entry.frame_count % 4 != frame || entry.start != start)
          continue;
        if (entry.state == ENDED && now > entry.last_strobe + 12)
          continue;
        found = 1;
        if (entry.state == ENDED || entry.state == STARTED && entry.strobes_left == 0 && now >= entry.last_strobe + 3) begin
          after_flag();
        end else if (entry.state == STARTED && entry.strobes_left < 3) begin
          entry.flag_pending_since = now;
          silence(entry, 0);
        end else begin
          entry.flagged = 1;
          if (entry.state != WAITING)
            count(FLAG_AFTER_COMMIT);
          if (entry.state == STARTED)
            silence(entry, 1);
        end
      end
      if (!found)
        count(FLAG_MISS);
    endfunction

    // The later grants of the flagged grant's queue in its burst
    function void silence(grant entry, bit certain);
      bit later;
      later = 0;
      foreach (entry.head.members[k]) begin
        if (later && entry.head.members[k].queue == entry.queue) begin
          if (certain)
            entry.head.members[k].silenced = 1;
          else
            entry.head.members[k].maybe_silenced = 1;
        end
        if (entry.head.members[k] == entry)
          later = 1;
      end
    endfunction

    function void after_flag();
      flags_after++;
      events_either[FLAG_AFTER_COMMIT] = 1;
      events_either[FLAG_MISS] = 1;
    endfunction

    // A flag near the last strobe that no flush followed counted as after the burst
    function void settle_flags(longint last_flush_rise);
      foreach (grants[i])
        if (grants[i].flag_pending_since >= 0 && now > grants[i].flag_pending_since + 40 &&
            last_flush_rise < grants[i].flag_pending_since) begin
          grants[i].flag_pending_since = -1;
          after_flag();
        end
    endfunction

    // A flush acknowledged during operation completes a rewind: every grant that has not started
    // goes back to waiting, flagged ones are deleted, and every queue restarts at its retired position.
    function void rewind();
      foreach (grants[i]) begin
        if (grants[i].state == WAITING || grants[i].state == COMMITTED) begin
          grants[i].state = WAITING;
          grants[i].taken_at = -1;
          grants[i].opening = 0;
          grants[i].members.delete();
          // a flagged grant stays in the table until the scheduler reaches it, while a stop empties the table
          if (grants[i].flagged || stopping) begin
            grants[i].deleted = 1;
            grants[i].reached = stopping;
          end
        end
        if (grants[i].flag_pending_since >= 0) begin
          grants[i].flag_pending_since = -1;
          count(FLAG_AFTER_COMMIT);
          retired[grants[i].queue] = grants[i].begin_position;
        end
      end
      for (int q = 0; q < 16; q++) begin
        fetch[q] = retired[q];
        queue_flagged[q] = 0;
      end
      underrun_pending = 0;
      count(REWIND_DONE);
      stopping = 0;
      prune();
    endfunction

    // Ended grants stay a little while for flags that arrive just after their burst
    function void prune();
      while (grants.size() != 0 && (grants[0].deleted && grants[0].reached || grants[0].state == ENDED && now > grants[0].last_strobe + 50 &&
                                    grants[0].flag_pending_since < 0))
        void'(grants.pop_front());
    endfunction

    // Schedules

    // A grant that must open a burst: it is not chained, or its predecessor has been deleted
    function bit must_open(grant entry);
      return !entry.chained || entry.predecessor == null || entry.predecessor.deleted;
    endfunction

    // Deleted by the scheduler when it reaches the grant
    function void delete(grant entry);
      entry.deleted = 1;
      entry.reached = 1;
    endfunction

    // The burst whose schedule the PHY has just taken, as its opening grant, or null with the complaint set.
    // The scheduler deletes a flagged grant, a chained grant whose burst was closed without it, and a chained
    // grant that has to open a burst without room for the burst overhead, when it reaches them. A flagged
    // grant that the scheduler took before its flag is in the burst, and its rewind follows.
    function grant schedule(logic [1:0] frame, int start, int words, int profile, bit fwi);
      grant first;
      grant last;
      grant next;
      grant burst[$];
      int total;
      int i;
      int j;

      i = 0;
      forever begin
        while (i < grants.size() && (grants[i].deleted || grants[i].state != WAITING))
          i++;
        if (i == grants.size()) begin
          complaint = $sformatf("schedule frame %0d StartTime %0d words %0d with no grant waiting", frame, start, words);
          return null;
        end
        first = grants[i];
        if (first.flagged && !(first.frame_count % 4 == frame && first.start == start)) begin
          delete(first);
          continue;
        end
        // a chained grant whose burst was closed without it
        if (!must_open(first)) begin
          delete(first);
          count(CHAIN_DROP);
          continue;
        end
        if (first.chained && first.words < first.opening_overhead()) begin
          delete(first);
          count(SMALL_DROP);
          continue;
        end
        break;
      end

      // the scheduler has passed every grant before the burst
      for (int k = 0; k < i; k++)
        grants[k].reached = 1;

      // the burst: the opening grant and every grant chained to it, up to the words of the schedule
      burst.push_back(first);
      total = first.words;
      last = first;
      j = i + 1;
      forever begin
        next = null;
        while (j < grants.size() && grants[j].deleted)
          j++;
        if (j < grants.size() && grants[j].state == WAITING && grants[j].chained && grants[j].predecessor == last)
          next = grants[j];
        if (next == null)
          break;
        if (total >= words) begin
          if (!next.flagged) begin
            complaint = $sformatf("schedule of %0d words ends before %s, which continues the burst of %s",
                                  words, next.name(), first.name());
            return null;
          end
          delete(next);
          break;
        end
        burst.push_back(next);
        total += next.words;
        last = next;
        j++;
      end

      if (first.frame_count % 4 != frame || first.start != start || total != words || first.profile != profile ||
          first.fwi != fwi) begin
        complaint = $sformatf("schedule frame %0d StartTime %0d words %0d profile %0d FWI %0d, expected %0d %0d %0d %0d %0d for the burst of %0d grants opened by %s",
                              frame, start, words, profile, fwi, first.frame_count % 4, first.start, total,
                              first.profile, first.fwi, burst.size(), first.name());
        return null;
      end

      first.members = burst;
      first.burst_words = words;
      foreach (burst[k]) begin
        burst[k].state = COMMITTED;
        burst[k].opening = k == 0;
        burst[k].head = first;
        fit(burst[k]);
      end
      return first;
    endfunction

    // Fit, as the scheduler does it from the queue's fetch position
    function void fit(grant entry);
      int queue;
      int space;
      position_t position;
      bit [63:0] item;
      int length;
      int rest;
      int rest_units;
      frame_t frame;

      queue = entry.queue;
      position = fetch[queue];
      entry.begin_position = position;
      entry.frames.delete();
      space = 4 * (entry.words - entry.overhead());
      forever begin
        if (space == 0 || position.index % 65536 == producer[queue] % 65536)
          break;
        item = descriptor(queue, position.index);
        length = item[45:32];
        if (length == 0) begin
          position.index++;
          position.offset = 0;
          continue;
        end
        rest = length - position.offset;
        rest_units = (rest + 3) / 4;
        frame.address = item[31:0] + position.offset;
        frame.port = item[63:48];
        if (space >= rest_units + 2 && space != rest_units + 3) begin
          frame.pli = rest;
          frame.last = 1;
          space -= rest_units + 2;
          position.index++;
          position.offset = 0;
          entry.frames.push_back(frame);
        end else if (space < rest_units + 2 && space >= 3) begin
          frame.pli = 4 * (space - 2);
          frame.last = 0;
          space = 0;
          position.offset += frame.pli;
          entry.frames.push_back(frame);
        end else if (space == rest_units + 3 && rest_units >= 2) begin
          frame.pli = 4 * (space - 4);
          frame.last = 0;
          space = 2;
          position.offset += frame.pli;
          entry.frames.push_back(frame);
        end else begin
          break;
        end
      end
      entry.end_position = position;
      fetch[queue] = position;
      foreach (entry.frames[i])
        plan_reads(entry.frames[i].address, entry.frames[i].pli);
      entry.units = 4 * (entry.words - entry.overhead()) - space;
      entry.ring_words = (entry.units + 3) / 4;
    endfunction

    // Payload reads of one frame as the fetch issuer sizes them: {address, ARLEN}
    function void plan_reads(int unsigned address, int bytes);
      int beats;
      int carried;
      while (bytes > 0) begin
        beats = (address[3:0] + bytes + 15) / 16;
        if (beats > 16 - address[7:4])
          beats = 16 - address[7:4];
        carried = 16 * beats - address[3:0];
        if (carried > bytes)
          carried = bytes;
        reads_expected.push_back({address[31:4], 4'd0, 8'(beats - 1)});
        address += carried;
        bytes -= carried;
      end
    endfunction

    // Words of a burst, built when it starts from the register values at that time. Every grant has its own
    // words: the header and PLOAMu if it opens the burst, its DBRu word, ring words, bridge and idle words, and a
    // last word, which is the trailer for the last grant and an idle word for the others.
    function void build(grant head);
      logic [31:0] top;
      int word;

      head.expected = new[head.burst_words];
      head.underrun_at = -1;
      head.bip = '0;
      word = 0;
      foreach (head.members[k]) begin
        grant entry;
        entry = head.members[k];
        entry.first_word = word;
        entry.last_word = word + entry.words - 1;
        if (k == 0) begin
          top = burst_header(onu_id, ind);
          head.expected[word++] = {96'd0, top[7:0], top[15:8], top[23:16], top[31:24]};
          if (head.ploamu)
            for (int m = 0; m < 3; m++)
              head.expected[word++] = {ploam[4 * m + 3], ploam[4 * m + 2], ploam[4 * m + 1], ploam[4 * m]};
        end
        if (entry.dbru)
          head.expected[word++] = {96'd0, crc8(occupancy[entry.queue][23:0]), occupancy[entry.queue][7:0],
                                   occupancy[entry.queue][15:8], occupancy[entry.queue][23:16]};
        entry.ring_first = word;
        pack(head, entry, word);
        while (word <= entry.last_word)
          head.expected[word++] = IDLE_WORD;
      end
      if (word != head.burst_words)
        $display("model: burst of %s fills %0d of %0d words", head.name(), word, head.burst_words);
    endfunction

    // A grant's frames in its ring words, completed as the realign unit does, then the bridge word
    function void pack(grant head, grant entry, inout int word);
      logic [7:0] stream[$];
      logic [63:0] header;

      entry.last_frame_word.delete();
      entry.open_frame = new[entry.ring_words + 1];
      entry.open_port = new[entry.ring_words + 1];
      foreach (entry.frames[i]) begin
        int header_end;
        header_end = stream.size() + 8;
        header = xgem_header(entry.frames[i].pli, entry.frames[i].port, entry.frames[i].last);
        for (int b = 7; b >= 0; b--)
          stream.push_back(header[8 * b +: 8]);
        for (int b = 0; b < entry.frames[i].pli; b++)
          stream.push_back(memory.read_byte(entry.frames[i].address + b));
        while (stream.size() % 4 != 0)
          stream.push_back(8'h00);
        if (entry.frames[i].last)
          entry.last_frame_word.push_back((stream.size() - 1) / 16);
        for (int n = 1; n <= entry.ring_words; n++)
          if (header_end <= 16 * n && stream.size() > 16 * n && !entry.frames[i].last) begin
            entry.open_frame[n] = 1;
            entry.open_port[n] = entry.frames[i].port;
          end
      end
      if (stream.size() != 4 * entry.units)
        $display("model: grant %0d packs %0d bytes for %0d units", entry.id, stream.size(), entry.units);

      case (entry.units % 4)
        1: begin
          for (int b = 7; b >= 0; b--)
            stream.push_back(IDLE12[8 * b +: 8]);
          repeat (4) stream.push_back(8'h00);
        end
        2:
          for (int b = 7; b >= 0; b--)
            stream.push_back(IDLE8[8 * b +: 8]);
        3:
          for (int b = 7; b >= 4; b--)
            stream.push_back(IDLE12[8 * b +: 8]);
        default: ;
      endcase
      for (int n = 0; n < entry.ring_words; n++) begin
        for (int b = 0; b < 16; b++)
          head.expected[word][8 * b +: 8] = stream[16 * n + b];
        word++;
      end
      entry.frames_end = word + (entry.units % 4 == 3);
      if (entry.units % 4 == 3) begin
        head.expected[word] = '0;
        for (int b = 3; b >= 0; b--)
          head.expected[word][8 * (3 - b) +: 8] = IDLE12[8 * b +: 8];
        for (int b = 7; b >= 0; b--)
          head.expected[word][8 * (15 - b) +: 8] = IDLE8[8 * b +: 8];
        word++;
      end
    endfunction

    // The first strobe starts every grant of the burst
    function void start(grant head);
      foreach (head.members[k]) begin
        head.members[k].state = STARTED;
        head.members[k].silenced = 0;
        head.members[k].maybe_silenced = 0;
      end
      silence_held(head);
      build(head);
      foreach (head.members[k])
        head.members[k].strobes_left = head.members[k].last_word + 1;
    endfunction

    // A flag on a grant of an earlier burst holds its queue until the rewind executes, so a grant of that queue
    // in a burst that starts before then is silenced like a later grant of the flagged grant's own burst.
    function void silence_held(grant head);
      foreach (head.members[k]) begin
        grant member;
        member = head.members[k];
        if (queue_flagged[member.queue])
          member.silenced = 1;
        foreach (grants[i])
          if (grants[i].queue == member.queue && grants[i].head != head && !grants[i].deleted &&
              (grants[i].state == STARTED || grants[i].state == ENDED)) begin
            if (grants[i].flagged && grants[i].state == STARTED)
              member.silenced = 1;
            else if (grants[i].flag_pending_since >= 0)
              member.maybe_silenced = 1;
          end
      end
    endfunction

    // First ring word of a burst, or -1 when none of its grants has one
    function int first_ring_word(grant head);
      foreach (head.members[k])
        if (head.members[k].ring_words > 0)
          return head.members[k].ring_first;
      return -1;
    endfunction

    // The grant of a burst that owns a word
    function grant owner(grant head, int index);
      foreach (head.members[k])
        if (index <= head.members[k].last_word)
          return head.members[k];
      return head.members[head.members.size() - 1];
    endfunction

    // One burst word as taken by the PHY. Returns 0 with the complaint set on a mismatch.
    function bit word(grant head, int index, logic [127:0] seen);
      logic [127:0] expected;
      grant entry;

      entry = owner(head, index);
      if (index == 0)
        head.after_underrun = underrun_pending;
      if (index == head.burst_words - 1) begin
        expected = {96'd0, head.bip};
      end else if (head.underrun_at >= 0) begin
        expected = IDLE_WORD;
      end else if (head.after_underrun && index == first_ring_word(head)) begin
        // The loader reads no ring word until the rewind executes, so this burst underruns at its first one.
        head.underrun_at = index;
        underrun_pending = 1;
        count(UNDERRUN);
        expected = IDLE_WORD;
      end else if (head.after_underrun && (first_ring_word(head) < 0 || index < first_ring_word(head))) begin
        expected = head.expected[index];
        if (seen !== expected) begin
          complaint = $sformatf("phy_data word %0d of the burst of %s (word %0d of %s) is %032h, expected %032h: a burst that starts between an underrun and its rewind sends its header, PLOAMu and DBRu words as built (specification, Underrun)",
                                index, head.name(), index - entry.first_word, entry.name(), seen, expected);
          return 0;
        end
      end else begin
        // an underrun turns the word that found the FIFO empty and the rest before the trailer into idle words
        expected = head.expected[index];
        if (index >= entry.ring_first && index < entry.frames_end) begin
          if (entry.maybe_silenced && seen === IDLE_WORD && seen !== expected)
            entry.silenced = 1;
          if (entry.silenced)
            expected = IDLE_WORD;
        end
        if (seen !== expected && (seen === IDLE_WORD || seen === closing_word(head, index))) begin
          head.underrun_at = index;
          underrun_pending = 1;
          count(UNDERRUN);
          expected = closing_word(head, index);
        end
        if (seen !== expected && entry.silenced) begin
          complaint = $sformatf("phy_data word %0d of the burst of %s (word %0d of %s) is %032h, expected an idle word: a grant silenced by a flag on an earlier grant of its queue sends no frame before the rewind (interface, Meeting requests)",
                                index, head.name(), index - entry.first_word, entry.name(), seen);
          return 0;
        end
      end
      if (seen !== expected) begin
        complaint = $sformatf("phy_data word %0d of the burst of %s (word %0d of %s) is %032h, expected %032h", index,
                              head.name(), index - entry.first_word, entry.name(), seen, expected);
        return 0;
      end
      head.bip ^= seen[31:0] ^ seen[63:32] ^ seen[95:64] ^ seen[127:96];
      counters[9]++;
      if (head.ploamu && index == 3 && ploam_pending) begin
        ploam_pending = 0;
        count(PLOAM_SENT);
      end
      if (index == entry.last_word)
        finish(head, entry);
      if (index == head.burst_words - 1) begin
        count(BURST_DONE);
        prune();
      end
      return 1;
    endfunction

    // The first idle word after an underrun closes an open LF 0 frame with an empty last fragment
    function logic [127:0] closing_word(grant head, int index);
      grant entry;
      int sent;
      logic [63:0] header;
      logic [127:0] closing;
      entry = owner(head, index);
      sent = index - entry.ring_first;
      if (sent < 1 || sent > entry.ring_words || !entry.open_frame[sent])
        return IDLE_WORD;
      header = xgem_header(0, entry.open_port[sent], 1);
      closing = IDLE_WORD;
      for (int b = 0; b < 8; b++)
        closing[8 * b +: 8] = header[8 * (7 - b) +: 8];
      return closing;
    endfunction

    // End of a grant's own words: its queue's retired position moves as the queue-state table says
    function void finish(grant head, grant entry);
      int sent;
      int whole;
      int queue;
      int underrun;
      queue = entry.queue;
      underrun = head.underrun_at;
      entry.state = ENDED;
      if (entry.flagged || queue_flagged[queue]) begin
        queue_flagged[queue] = 1;
      end else if (head.after_underrun) begin
        // a burst that started between an underrun and its rewind sent nothing of its own
      end else if (underrun < 0 || underrun > entry.last_word || underrun >= entry.ring_first + entry.ring_words) begin
        retired[queue] = entry.end_position;
      end else if (underrun < entry.first_word) begin
        // a later grant of a burst that underran sent nothing of its own
      end else begin
        sent = underrun - entry.ring_first;
        whole = 0;
        foreach (entry.last_frame_word[i])
          if (entry.last_frame_word[i] < sent)
            whole++;
        if (whole > 0)
          retired[queue] = '{retired[queue].index + whole, 0};
        else if (sent > 0)
          retired[queue] = '{retired[queue].index, 0};
      end
    endfunction

    // A waiting grant that the scheduler will delete when it reaches it: flagged, or chained behind one
    // that is deleted or will be, without room for the burst overhead
    function bit doomed(grant entry);
      if (entry.deleted)
        return 1;
      if (entry.state != WAITING)
        return 0;
      if (entry.flagged)
        return 1;
      return entry.chained && entry.words < entry.opening_overhead() &&
             (entry.predecessor == null || doomed(entry.predecessor));
    endfunction

    // Grants that are taken and not yet over
    function int open_grants();
      int open;
      open = 0;
      foreach (grants[i])
        if (grants[i].state != ENDED && !doomed(grants[i]))
          open++;
      return open;
    endfunction

    // Once the engine is idle the scheduler has reached every waiting grant, so the doomed ones are gone
    function void settle();
      foreach (grants[i]) begin
        if (!grants[i].deleted && grants[i].state == WAITING && doomed(grants[i])) begin
          if (!grants[i].flagged)
            count(SMALL_DROP);
          delete(grants[i]);
        end
        grants[i].reached = 1;
      end
      prune();
    endfunction
  endclass

endpackage
