`timescale 1ns/1ps

package nat_model_pkg;

  // STATUS CODES
  localparam bit [3:0] XLAT_OWN       = 4'h1;
  localparam bit [3:0] XLAT_CONTEXT   = 4'h2;
  localparam bit [3:0] XLAT_RELEASED  = 4'h3;
  localparam bit [3:0] DROP_NO_ROOM   = 4'h8;
  localparam bit [3:0] DROP_PARK_FULL = 4'h9;
  localparam bit [3:0] DROP_AGED      = 4'hA;
  localparam bit [3:0] DROP_NO_XLAT   = 4'hB;
  localparam bit [3:0] DROP_FLUSH     = 4'hC;

  localparam int ROW_WAYS   = 4;
  localparam int PARK_DEPTH = 128;
  localparam int ROWS       = 2048;

  localparam bit [7:0] PROTO_ICMP = 8'd1;
  localparam bit [7:0] PROTO_TCP  = 8'd6;
  localparam bit [7:0] PROTO_UDP  = 8'd17;

  // DESCRIPTOR
  typedef struct packed {
    bit [5:0]  spare;
    bit [3:0]  status;
    bit [15:0] xlat_port;
    bit [5:0]  xlat_pool;
    bit [15:0] l4_dport;
    bit [15:0] ip_len;
    bit [7:0]  ip_ttl;
    bit [15:0] l4_csum;
    bit [15:0] l4_sport;
    bit [15:0] ip_csum;
    bit [12:0] ip_frag_off;
    bit        ip_mf;
    bit [15:0] ip_id;
    bit [7:0]  ip_proto;
    bit [31:0] ip_dst;
    bit [31:0] ip_src;
    bit [31:0] pkt_handle;
    bit        has_xlat;
    bit        desc_valid;
  } descriptor_t;

  typedef enum int {UNFRAGMENTED, FIRST_FRAGMENT, LATER_FRAGMENT} class_t;

  function automatic class_t classify(descriptor_t d);
    if (d.ip_frag_off != 0)
      return LATER_FRAGMENT;
    if (d.ip_mf)
      return FIRST_FRAGMENT;
    return UNFRAGMENTED;
  endfunction

  // KEY AND HASH
  function automatic bit [87:0] key_of(descriptor_t d);
    return {d.ip_src, d.ip_dst, d.ip_proto, d.ip_id};
  endfunction

  function automatic bit [10:0] hash_of(bit [87:0] key);
    bit [10:0] hash = 0;
    for (int i = 0; i < 8; i++)
      hash ^= key[i*11 +: 11];
    return hash;
  endfunction

  // CHECKSUMS
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic bit [15:0] ip_header_sum(descriptor_t d);
    bit [15:0] sum = 16'h4500;
    sum = ones_add(sum, d.ip_len);
    sum = ones_add(sum, d.ip_id);
    sum = ones_add(sum, {2'b00, d.ip_mf, d.ip_frag_off});
    sum = ones_add(sum, {d.ip_ttl, d.ip_proto});
    sum = ones_add(sum, d.ip_src[31:16]);
    sum = ones_add(sum, d.ip_src[15:0]);
    sum = ones_add(sum, d.ip_dst[31:16]);
    sum = ones_add(sum, d.ip_dst[15:0]);
    return sum;
  endfunction

  function automatic bit [15:0] ip_checksum(descriptor_t d);
    return ~ip_header_sum(d);
  endfunction

  // Sum of the L4 words that the descriptor carries, pseudo-header included
  // for TCP and UDP. The other words of the segment are the bench's rest.
  function automatic bit [15:0] l4_carried_sum(descriptor_t d);
    bit [15:0] sum = d.l4_sport;
    if (d.ip_proto != PROTO_ICMP) begin
      sum = ones_add(sum, d.ip_src[31:16]);
      sum = ones_add(sum, d.ip_src[15:0]);
      sum = ones_add(sum, d.ip_dst[31:16]);
      sum = ones_add(sum, d.ip_dst[15:0]);
      sum = ones_add(sum, {8'd0, d.ip_proto});
      sum = ones_add(sum, d.ip_len - 16'd20);
    end
    return sum;
  endfunction

  function automatic bit [15:0] l4_checksum(descriptor_t d, bit [15:0] rest);
    bit [15:0] csum = ~ones_add(l4_carried_sum(d), rest);
    if (d.ip_proto == PROTO_UDP && csum == 16'h0000)
      csum = 16'hFFFF;
    return csum;
  endfunction

  function automatic bit l4_rewritten(bit [7:0] proto);
    return proto == PROTO_TCP || proto == PROTO_UDP || proto == PROTO_ICMP;
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      XLAT_OWN:       return "XLAT_OWN";
      XLAT_CONTEXT:   return "XLAT_CONTEXT";
      XLAT_RELEASED:  return "XLAT_RELEASED";
      DROP_NO_ROOM:   return "DROP_NO_ROOM";
      DROP_PARK_FULL: return "DROP_PARK_FULL";
      DROP_AGED:      return "DROP_AGED";
      DROP_NO_XLAT:   return "DROP_NO_XLAT";
      DROP_FLUSH:     return "DROP_FLUSH";
      default:        return $sformatf("code_%h", status);
    endcase
  endfunction

  function automatic int status_counter(bit [3:0] status);
    case (status)
      XLAT_OWN:       return 0;
      XLAT_CONTEXT:   return 1;
      XLAT_RELEASED:  return 2;
      DROP_NO_ROOM:   return 3;
      DROP_PARK_FULL: return 4;
      DROP_AGED:      return 5;
      DROP_NO_XLAT:   return 6;
      DROP_FLUSH:     return 7;
      default:        return -1;
    endcase
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same traffic for a seed.
  class nat_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      bit [63:0] value = next();
      return low + int'(value[62:31] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // RECORDS
  typedef enum int {REC_NEW, REC_QUEUED, REC_PARKED, REC_LEFT, REC_LOST} record_state_t;

  typedef enum int {FATE_OPEN, FATE_RELEASED, FATE_AGED, FATE_FLUSHED, FATE_RELEASED_OR_AGED} fate_t;

  typedef class nat_list;

  class nat_record;
    descriptor_t   in;
    bit [15:0]     rest;
    longint        accept_cycle;
    bit [15:0]     accept_ts;
    record_state_t state;
    nat_list       list;
    descriptor_t   out;
    longint        out_cycle;
    longint        out_beat;
    int            out_lane;
    bit            waiting;

    function new(descriptor_t d, bit [15:0] rest_sum);
      in = d;
      rest = rest_sum;
      state = REC_NEW;
      list = null;
      waiting = 0;
      out_cycle = -1;
      out_beat = -1;
      out_lane = 0;
    endfunction

    function bit left_before(nat_record other);
      if (out_beat != other.out_beat)
        return out_beat < other.out_beat;
      return out_lane < other.out_lane;
    endfunction
  endclass

  class nat_list;
    int        id;
    fate_t     fate;
    bit [3:0]  seen;
    bit [31:0] pool_address;
    nat_record first;
    nat_record members[$];

    function new(int number);
      id = number;
      fate = FATE_OPEN;
      seen = 0;
      first = null;
    endfunction
  endclass

  class nat_context;
    bit [87:0] key;
    bit        pending;
    bit [5:0]  pool;
    bit [15:0] port;
    bit [7:0]  age_low;
    bit [7:0]  age_high;
    nat_list   list;
  endclass

  typedef enum int {EVENT_DESCRIPTOR, EVENT_POOL, EVENT_AGE_LIMIT, EVENT_SCRUB, EVENT_SCRUB_ALL, EVENT_FLUSH} event_kind_t;

  class nat_event;
    event_kind_t kind;
    nat_record   record;
    int          index;
    bit [31:0]   value;
  endclass

  // REFERENCE MODEL
  // Descriptors are resolved lazily, in acceptance order, when a descriptor
  // that does not park leaves. Those skipped on the way must have parked.
  // Where the specification leaves a choice to timing (scrubber progress,
  // park entries freed by releases in flight), the observed output picks
  // one of the allowed outcomes.
  class nat_model;
    bit [31:0]  pool [64];
    bit [7:0]   age_limit;
    bit         scrub_enable;
    nat_context contexts [bit [87:0]];
    int         row_count [ROWS];
    nat_event   queue [$];
    nat_record  records [bit [31:0]];
    nat_record  waiting [$];
    nat_record  settled_members [$];
    int         open_parked;
    int         list_count;
    bit [15:0]  ts_latest;

    longint     count_in;
    longint     count_out;
    longint     count_status [8];
    longint     count_parked;
    int         worst_latency;
    int         latency_samples;
    longint     park_full_choices;

    string      errors [$];
    int         error_count;

    function new();
      error_count = 0;
      list_count = 0;
      worst_latency = -1;
      latency_samples = 0;
      park_full_choices = 0;
      ts_latest = 0;
      core_reset();
    endfunction

    function void fail(string message);
      error_count++;
      if (errors.size() < 40)
        errors.push_back(message);
    endfunction

    // RESET
    function void core_reset();
      foreach (pool[i])
        pool[i] = 0;
      age_limit = 8'h10;
      scrub_enable = 1;
      foreach (waiting[i])
        fail($sformatf("handle %h left as %s with no cause before the core reset",
                       waiting[i].in.pkt_handle, status_name(waiting[i].out.status)));
      waiting.delete();
      foreach (queue[i])
        if (queue[i].kind == EVENT_DESCRIPTOR)
          queue[i].record.state = REC_LOST;
      queue.delete();
      foreach (records[handle])
        if (records[handle].state == REC_PARKED)
          records[handle].state = REC_LOST;
      contexts.delete();
      foreach (row_count[i])
        row_count[i] = 0;
      settled_members.delete();
      open_parked = 0;
      count_in = 0;
      count_out = 0;
      foreach (count_status[i])
        count_status[i] = 0;
      count_parked = 0;
    endfunction

    // REGISTER EVENTS, in acceptance order
    function void push_marker(event_kind_t kind, int index, bit [31:0] value);
      nat_event item = new();
      item.kind = kind;
      item.index = index;
      item.value = value;
      item.record = null;
      queue.push_back(item);
    endfunction

    function void set_pool(int index, bit [31:0] value);
      push_marker(EVENT_POOL, index, value);
    endfunction

    function void set_age_limit(bit [7:0] value);
      push_marker(EVENT_AGE_LIMIT, 0, {24'd0, value});
    endfunction

    function void set_scrub(bit value);
      push_marker(EVENT_SCRUB, 0, {31'd0, value});
    endfunction

    // Every context aged by now has been freed, since the input was idle
    // for a full scrub period.
    function void scrub_all();
      push_marker(EVENT_SCRUB_ALL, 0, 0);
    endfunction

    function void flush();
      push_marker(EVENT_FLUSH, 0, 0);
    endfunction

    // ACCEPT
    function void accept(nat_record record, longint cycle, bit [15:0] ts);
      nat_event item = new();
      if (records.exists(record.in.pkt_handle))
        fail($sformatf("bench reused handle %h", record.in.pkt_handle));
      records[record.in.pkt_handle] = record;
      record.accept_cycle = cycle;
      record.accept_ts = ts;
      record.state = REC_QUEUED;
      item.kind = EVENT_DESCRIPTOR;
      item.record = record;
      queue.push_back(item);
      count_in++;
    endfunction

    // AGEING
    function bit aged(bit [7:0] stamp, bit [15:0] now);
      bit [7:0] age = now[15:8] - stamp;
      return age > age_limit;
    endfunction

    function bit may_be_aged(nat_context entry);
      return scrub_enable && aged(entry.age_low, ts_latest);
    endfunction

    function bit row_may_shrink(bit [10:0] index);
      foreach (contexts[key])
        if (hash_of(key) == index && may_be_aged(contexts[key]))
          return 1;
      return 0;
    endfunction

    // PARK OCCUPANCY
    // Members of settled lists may or may not have freed their entries
    // until they have left the block before this descriptor was accepted.
    function int park_unsure(longint accept_cycle);
      int count = 0;
      nat_record kept [$];
      foreach (settled_members[i]) begin
        nat_record member = settled_members[i];
        if (member.state == REC_LEFT && member.out_cycle < accept_cycle)
          continue;
        if (member.state == REC_LOST)
          continue;
        kept.push_back(member);
        count++;
      end
      settled_members = kept;
      return count;
    endfunction

    function void settle_list(nat_list list, fate_t fate);
      list.fate = fate;
      foreach (list.members[i]) begin
        settled_members.push_back(list.members[i]);
        open_parked--;
      end
    endfunction

    // Park, or leave as DROP_PARK_FULL where the buffer is, or may be, full.
    function bit park_or_full(nat_record record, bit observed, bit [3:0] observed_status);
      int unsure = park_unsure(record.accept_cycle);
      if (open_parked >= PARK_DEPTH)
        return 1;
      if (open_parked + unsure >= PARK_DEPTH && observed && observed_status == DROP_PARK_FULL) begin
        park_full_choices++;
        return 1;
      end
      return 0;
    endfunction

    function void park(nat_record record, nat_list list);
      record.state = REC_PARKED;
      record.list = list;
      list.members.push_back(record);
      open_parked++;
      count_parked++;
    endfunction

    function nat_list new_list();
      nat_list list = new(list_count);
      list_count++;
      return list;
    endfunction

    // RESOLVE ONE DESCRIPTOR
    // Returns 1 with the expected outcome when it leaves now, 0 when it parks.
    function bit resolve(nat_record record, bit observed, bit [3:0] observed_status,
                         output bit [3:0] status, output bit translate, output bit [31:0] address,
                         output bit [15:0] port, output bit l4);
      descriptor_t d = record.in;
      bit [87:0] key = key_of(d);
      bit [10:0] index = hash_of(key);
      nat_context entry;
      status = 0;
      translate = 0;
      address = 0;
      port = 0;
      l4 = 0;

      if (classify(d) != LATER_FRAGMENT) begin
        if (!d.has_xlat) begin
          status = DROP_NO_XLAT;
          return 1;
        end
        if (classify(d) == FIRST_FRAGMENT) begin
          if (contexts.exists(key)) begin
            entry = contexts[key];
            if (entry.pending) begin
              nat_list list = entry.list;
              list.first = record;
              list.pool_address = pool[d.xlat_pool];
              settle_list(list, may_be_aged(entry) ? FATE_RELEASED_OR_AGED : FATE_RELEASED);
              entry.pending = 0;
              entry.list = null;
            end
          end else begin
            if (row_count[index] >= ROW_WAYS) begin
              if (row_may_shrink(index))
                fail($sformatf("bench: handle %h inserts into a full row with aged contexts", d.pkt_handle));
              status = DROP_NO_ROOM;
              return 1;
            end
            entry = new();
            entry.key = key;
            contexts[key] = entry;
            row_count[index]++;
          end
          entry.pending = 0;
          entry.pool = d.xlat_pool;
          entry.port = d.xlat_port;
          entry.age_low = record.accept_ts[15:8];
          entry.age_high = ts_latest[15:8];
        end
        status = XLAT_OWN;
        translate = 1;
        address = pool[d.xlat_pool];
        port = d.xlat_port;
        l4 = 1;
        return 1;
      end

      // later fragment
      if (contexts.exists(key)) begin
        entry = contexts[key];
        if (!entry.pending) begin
          if (!may_be_aged(entry) || (observed && observed_status == XLAT_CONTEXT)) begin
            status = XLAT_CONTEXT;
            translate = 1;
            address = pool[entry.pool];
            return 1;
          end
          // aged and freed before this fragment resolved
          contexts.delete(key);
          row_count[index]--;
        end else begin
          if (may_be_aged(entry))
            fail($sformatf("bench: handle %h appends to a pending context that may have aged", d.pkt_handle));
          if (park_or_full(record, observed, observed_status)) begin
            status = DROP_PARK_FULL;
            return 1;
          end
          park(record, entry.list);
          return 0;
        end
      end

      if (row_count[index] >= ROW_WAYS) begin
        if (row_may_shrink(index))
          fail($sformatf("bench: handle %h needs a context in a full row with aged contexts", d.pkt_handle));
        // With the park buffer full as well, either drop code is allowed.
        if (observed && observed_status == DROP_PARK_FULL && open_parked >= PARK_DEPTH) begin
          status = DROP_PARK_FULL;
          return 1;
        end
        status = DROP_NO_ROOM;
        return 1;
      end
      if (park_or_full(record, observed, observed_status)) begin
        status = DROP_PARK_FULL;
        return 1;
      end
      entry = new();
      entry.key = key;
      entry.pending = 1;
      entry.list = new_list();
      entry.age_low = record.accept_ts[15:8];
      entry.age_high = ts_latest[15:8];
      contexts[key] = entry;
      row_count[index]++;
      park(record, entry.list);
      return 0;
    endfunction

    // EXPECTED FIELDS
    function descriptor_t expected(nat_record record, bit [3:0] status, bit translate,
                                   bit [31:0] address, bit [15:0] port, bit l4);
      descriptor_t d = record.in;
      d.status = status;
      if (translate) begin
        d.ip_src = address;
        d.ip_csum = ip_checksum(d);
        if (l4 && l4_rewritten(d.ip_proto)) begin
          d.l4_sport = port;
          if (!(d.ip_proto == PROTO_UDP && record.in.l4_csum == 16'h0000))
            d.l4_csum = l4_checksum(d, record.rest);
        end
      end
      return d;
    endfunction

    function void compare(nat_record record, descriptor_t want);
      descriptor_t got = record.out;
      string text;
      if (got == want)
        return;
      text = $sformatf("handle %h (accepted cycle %0d, left cycle %0d):", record.in.pkt_handle,
                       record.accept_cycle, record.out_cycle);
      if (got.status != want.status)
        text = {text, $sformatf(" status %s, expected %s", status_name(got.status), status_name(want.status))};
      if (got.ip_src != want.ip_src)
        text = {text, $sformatf(" ip_src %h, expected %h", got.ip_src, want.ip_src)};
      if (got.ip_csum != want.ip_csum)
        text = {text, $sformatf(" ip_csum %h, expected %h", got.ip_csum, want.ip_csum)};
      if (got.l4_sport != want.l4_sport)
        text = {text, $sformatf(" l4_sport %h, expected %h", got.l4_sport, want.l4_sport)};
      if (got.l4_csum != want.l4_csum)
        text = {text, $sformatf(" l4_csum %h, expected %h", got.l4_csum, want.l4_csum)};
      if (got.desc_valid != want.desc_valid || got.has_xlat != want.has_xlat || got.pkt_handle != want.pkt_handle
          || got.ip_dst != want.ip_dst || got.ip_proto != want.ip_proto || got.ip_id != want.ip_id
          || got.ip_mf != want.ip_mf || got.ip_frag_off != want.ip_frag_off || got.ip_ttl != want.ip_ttl
          || got.ip_len != want.ip_len || got.l4_dport != want.l4_dport || got.xlat_pool != want.xlat_pool
          || got.xlat_port != want.xlat_port || got.spare != want.spare)
        text = {text, $sformatf(" pass-through fields changed: %h, expected %h", got, want)};
      fail(text);
    endfunction

    // PARKED FRAGMENTS THAT LEAVE
    function bit judge_member(nat_record record);
      nat_list list = record.list;
      bit [3:0] status = record.out.status;
      if (list == null || list.fate == FATE_OPEN)
        return 0;
      if (list.fate == FATE_RELEASED_OR_AGED) begin
        if (list.seen == 0 && (status == XLAT_RELEASED || status == DROP_AGED))
          list.seen = status;
        if (list.seen == XLAT_RELEASED)
          list.fate = FATE_RELEASED;
        else if (list.seen == DROP_AGED)
          list.fate = FATE_AGED;
        else
          list.fate = FATE_RELEASED;
      end
      case (list.fate)
        FATE_RELEASED: begin
          compare(record, expected(record, XLAT_RELEASED, 1, list.pool_address, 0, 0));
          if (list.first.state != REC_LEFT || !list.first.left_before(record))
            fail($sformatf("handle %h released before its first fragment %h left", record.in.pkt_handle,
                           list.first.in.pkt_handle));
        end
        FATE_AGED:
          compare(record, expected(record, DROP_AGED, 0, 0, 0, 0));
        default:
          compare(record, expected(record, DROP_FLUSH, 0, 0, 0, 0));
      endcase
      return 1;
    endfunction

    function void recheck_waiting();
      nat_record kept [$];
      foreach (waiting[i])
        if (!judge_member(waiting[i]))
          kept.push_back(waiting[i]);
        else
          waiting[i].waiting = 0;
      waiting = kept;
    endfunction

    // MARKERS
    function void apply_marker(nat_event item);
      case (item.kind)
        EVENT_POOL:
          pool[item.index] = item.value;
        EVENT_AGE_LIMIT:
          age_limit = item.value[7:0];
        EVENT_SCRUB:
          scrub_enable = item.value[0];
        EVENT_SCRUB_ALL: begin
          bit [87:0] gone [$];
          foreach (contexts[key]) begin
            nat_context entry = contexts[key];
            if (!scrub_enable || !aged(entry.age_low, ts_latest))
              continue;
            if (!aged(entry.age_high, ts_latest))
              fail($sformatf("bench: context %h may or may not have aged at a full scrub", key));
            gone.push_back(key);
          end
          foreach (gone[i]) begin
            nat_context entry = contexts[gone[i]];
            if (entry.pending)
              settle_list(entry.list, FATE_AGED);
            row_count[hash_of(gone[i])]--;
            contexts.delete(gone[i]);
          end
        end
        EVENT_FLUSH: begin
          foreach (contexts[key])
            if (contexts[key].pending)
              settle_list(contexts[key].list, FATE_FLUSHED);
          contexts.delete();
          foreach (row_count[i])
            row_count[i] = 0;
        end
        default: ;
      endcase
      recheck_waiting();
    endfunction

    // Resolve the head of the queue as not seen leaving: it must park.
    function void skip_head();
      nat_event item = queue.pop_front();
      bit [3:0] status;
      bit translate;
      bit [31:0] address;
      bit [15:0] port;
      bit l4;
      if (item.kind != EVENT_DESCRIPTOR) begin
        apply_marker(item);
        return;
      end
      if (resolve(item.record, 0, 0, status, translate, address, port, l4)) begin
        fail($sformatf("handle %h (accepted cycle %0d) expected to leave as %s but missing or out of order",
                       item.record.in.pkt_handle, item.record.accept_cycle, status_name(status)));
        item.record.state = REC_LOST;
      end else if (item.record.waiting) begin
        item.record.state = REC_LEFT;
      end
      recheck_waiting();
    endfunction

    // OBSERVE ONE DESCRIPTOR LEAVING
    function void observe(descriptor_t out, longint cycle, longint beat, int lane, longint last_stall);
      nat_record record;
      int counter = status_counter(out.status);
      count_out++;
      if (counter < 0) begin
        fail($sformatf("handle %h left with unknown status %h", out.pkt_handle, out.status));
        return;
      end
      count_status[counter]++;
      if (!records.exists(out.pkt_handle)) begin
        fail($sformatf("unknown handle %h left at cycle %0d", out.pkt_handle, cycle));
        return;
      end
      record = records[out.pkt_handle];
      if (record.state == REC_LEFT) begin
        fail($sformatf("handle %h left again at cycle %0d as %s, after it left at cycle %0d as %s", out.pkt_handle,
                       cycle, status_name(out.status), record.out_cycle, status_name(record.out.status)));
        return;
      end
      if (record.state == REC_LOST || record.state == REC_NEW || record.waiting) begin
        fail($sformatf("handle %h left at cycle %0d but was not expected (left before, lost or never accepted)",
                       out.pkt_handle, cycle));
        return;
      end
      record.out = out;
      record.out_cycle = cycle;
      record.out_beat = beat;
      record.out_lane = lane;

      if (out.status == XLAT_RELEASED || out.status == DROP_AGED || out.status == DROP_FLUSH) begin
        // A flushed or aged fragment may leave before older descriptors
        // that do not park, so it is judged once it has been resolved.
        if (record.state == REC_QUEUED) begin
          record.waiting = 1;
          waiting.push_back(record);
          return;
        end
        if (record.state != REC_PARKED) begin
          fail($sformatf("handle %h left as %s at cycle %0d but never parked", out.pkt_handle,
                         status_name(out.status), cycle));
          record.state = REC_LEFT;
          return;
        end
        record.state = REC_LEFT;
        if (!judge_member(record)) begin
          record.waiting = 1;
          waiting.push_back(record);
        end
        return;
      end

      while (queue.size() > 0 && !(queue[0].kind == EVENT_DESCRIPTOR && queue[0].record == record))
        skip_head();
      if (queue.size() == 0) begin
        fail($sformatf("handle %h left as %s at cycle %0d, expected to park", out.pkt_handle,
                       status_name(out.status), cycle));
        record.state = REC_LEFT;
        return;
      end
      begin
        bit [3:0] status;
        bit translate;
        bit [31:0] address;
        bit [15:0] port;
        bit l4;
        void'(queue.pop_front());
        if (!resolve(record, 1, out.status, status, translate, address, port, l4)) begin
          fail($sformatf("handle %h left as %s at cycle %0d, expected to park", out.pkt_handle,
                         status_name(out.status), cycle));
          record.list.members.pop_back();
          open_parked--;
          record.state = REC_LEFT;
          return;
        end
        record.state = REC_LEFT;
        compare(record, expected(record, status, translate, address, port, l4));
        if (last_stall < record.accept_cycle) begin
          int latency = int'(cycle - record.accept_cycle);
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > 13)
            fail($sformatf("handle %h latency %0d cycles (accepted %0d, out_ready high since)", out.pkt_handle,
                           latency, record.accept_cycle));
        end
        recheck_waiting();
      end
    endfunction

    // SETTLE
    // Called with the block quiet: whatever is still queued must have parked.
    function void settle();
      while (queue.size() > 0)
        skip_head();
      foreach (waiting[i])
        fail($sformatf("handle %h left as %s with no cause", waiting[i].in.pkt_handle,
                       status_name(waiting[i].out.status)));
      waiting.delete();
      foreach (settled_members[i])
        if (settled_members[i].state == REC_PARKED)
          fail($sformatf("handle %h was released (list %0d) but never left", settled_members[i].in.pkt_handle,
                         settled_members[i].list.id));
    endfunction

    function int pending_keys(ref bit [87:0] keys [$]);
      keys.delete();
      foreach (contexts[key])
        if (contexts[key].pending)
          keys.push_back(key);
      return keys.size();
    endfunction

    // Descriptors still inside the block at the end of a run.
    function void final_check();
      int stuck = 0;
      foreach (records[handle])
        if (records[handle].state == REC_PARKED || records[handle].state == REC_QUEUED) begin
          stuck++;
          if (stuck <= 5)
            fail($sformatf("handle %h accepted at cycle %0d never left", handle, records[handle].accept_cycle));
        end
      if (stuck > 5)
        fail($sformatf("%0d descriptors in all never left", stuck));
    endfunction
  endclass

endpackage
