// Reference model of iller_pifo as seen from its ports
package iller_pifo_model_pkg;

  localparam int FLOWS = 1024;
  localparam int SLICES = 4;
  localparam int LANES = 4;
  localparam int WINDOW_DEPTH = 28;
  localparam int DEFAULT_WIDTH = 10;
  localparam int WIDTH_MIN = 4;
  localparam int WIDTH_MAX = 14;
  localparam int DEFAULT_WATERMARK = 16;
  localparam int DEFAULT_WEIGHT = 256;
  localparam int LATENCY_LIMIT = 10;
  localparam longint AHEAD_LIMIT = 64'd524288;
  localparam longint RANK_RANGE = 64'd1048576;
  localparam int FORCED_SCRUB_PERIOD = 8192;

  // Last tags and V carry the era's bits above the 32 bits of the slice's V,
  // and every tag rule works modulo 2^TAG_BITS
  localparam int ERA_BITS = 10;
  localparam int TAG_BITS = 32 + ERA_BITS;
  typedef bit [TAG_BITS-1:0] tag_t;

  // Pipeline margins seen from the ports, in clk cycles
  // The spine's V is a few cycles old and the bench never sees it, so a tag
  // may use any V that the slice held from VTIME_EARLY cycles before the
  // descriptor left its port to VTIME_LATE cycles after.
  localparam int VTIME_EARLY = 16;
  localparam int VTIME_LATE = 8;
  localparam int PORT_DELAY = 4;
  localparam int DRAIN_CYCLES = 8;
  localparam int REWIND_EARLY = 24;
  localparam int REWIND_LATE = 0;
  localparam int ARRIVAL_CYCLES = 10;
  localparam int CONGESTION_WINDOW = 32;
  localparam int CROSS_PIPE_CYCLES = 8;
  localparam int ERROR_PRINT_LIMIT = 30;

  typedef enum int {
    EVENT_PACKET,
    EVENT_FLOW_WRITE,
    EVENT_REWIND
  } event_kind_t;

  typedef struct packed {
    tag_t   low;
    longint span;
  } tag_range_t;

  typedef struct packed {
    tag_t tag;
    bit   clamped;
  } tag_result_t;

  // Descriptors
  function automatic bit [63:0] packet_descriptor(int flow, int length, int handle);
    bit [63:0] descriptor;
    descriptor = '0;
    descriptor[61:52] = flow[9:0];
    descriptor[51:38] = length[13:0];
    descriptor[37:22] = handle[15:0];
    return descriptor;
  endfunction

  function automatic bit [63:0] flow_write_descriptor(int flow, int weight, int slice, bit tag_reset);
    bit [63:0] descriptor;
    descriptor = '0;
    descriptor[63:62] = 2'd1;
    descriptor[61:52] = flow[9:0];
    descriptor[51:40] = weight[11:0];
    descriptor[39:38] = slice[1:0];
    descriptor[37] = tag_reset;
    return descriptor;
  endfunction

  function automatic bit [63:0] slice_write_descriptor(int slice, int register_number, int value);
    bit [63:0] descriptor;
    descriptor = '0;
    descriptor[63:62] = 2'd2;
    descriptor[61:60] = slice[1:0];
    descriptor[59:58] = register_number[1:0];
    descriptor[57:52] = value[5:0];
    return descriptor;
  endfunction

  function automatic bit [63:0] discard_descriptor(bit [61:0] filler);
    return {2'd3, filler};
  endfunction

  function automatic int flow_bank(int flow);
    return flow & 7;
  endfunction

  function automatic longint packet_cost(int length, int weight);
    return (longint'(length) * longint'(weight)) >> 8;
  endfunction

  function automatic tag_t clamp_limit(int width);
    return tag_t'(15 * (longint'(1) << width) - 1);
  endfunction

  // Tag arithmetic modulo 2^TAG_BITS
  function automatic tag_t tag_offset(tag_t base, tag_t tag);
    return tag - base;
  endfunction

  function automatic longint tag_distance(tag_t base, tag_t tag);
    return (longint'(tag_offset(base, tag)) <<< (64 - TAG_BITS)) >>> (64 - TAG_BITS);
  endfunction

  // Finish tag with one value of V
  function automatic tag_result_t finish_tag(tag_t last, tag_t vtime, longint cost, int width);
    tag_result_t result;
    tag_t start;
    start = (tag_offset(vtime, last) < tag_t'(AHEAD_LIMIT)) ? last : vtime;
    result.tag = start + tag_t'(cost);
    result.clamped = tag_offset(vtime, result.tag) > clamp_limit(width);
    if (result.clamped)
      result.tag = vtime + clamp_limit(width);
    return result;
  endfunction

  function automatic tag_t rewound_tag(tag_t last, tag_t vtime, longint cost);
    tag_t ahead;
    ahead = tag_offset(vtime, last);
    if (ahead >= tag_t'(cost) && ahead < tag_t'(AHEAD_LIMIT))
      return last - tag_t'(cost);
    return vtime;
  endfunction

  function automatic tag_t range_high(tag_range_t range);
    return range.low + tag_t'(range.span);
  endfunction

  // Smallest range that holds four tags, measured from the first
  function automatic tag_range_t tag_hull(tag_t a, tag_t b, tag_t c, tag_t d);
    tag_range_t range;
    longint offsets[4];
    longint lowest;
    longint highest;
    offsets[0] = 0;
    offsets[1] = tag_distance(a, b);
    offsets[2] = tag_distance(a, c);
    offsets[3] = tag_distance(a, d);
    lowest = 0;
    highest = 0;
    foreach (offsets[i]) begin
      if (offsets[i] < lowest)
        lowest = offsets[i];
      if (offsets[i] > highest)
        highest = offsets[i];
    end
    range.low = a + tag_t'(lowest);
    range.span = highest - lowest;
    return range;
  endfunction

  function automatic tag_range_t range_union(tag_range_t a, tag_range_t b);
    return tag_hull(a.low, range_high(a), b.low, range_high(b));
  endfunction

  typedef class model_event;
  typedef int int_queue_t [$];

  class packet_record;
    int handle;
    int flow;
    int length;
    int lane;
    int slice;
    int lane_sequence;
    longint enqueue_cycle;
    bit processed;
    tag_range_t tag;
    bit clamp_possible;
    bit clamp_certain;
    int epoch;
    bit epoch_uncertain;
    bit latency_armed;
    bit latency_automatic;
    bit latency_done;

    // Second outcome where a flow write on another pipe may be granted on
    // either side of this packet
    model_event rival;
    bit rival_after;
    int alternate_slice = -1;
    int alternate_sequence;
    tag_range_t alternate_tag;
    bit alternate_clamp_possible;
    bit alternate_clamp_certain;
    tag_range_t last_before;
    int left_slice = -1;
  endclass

  class model_event;
    event_kind_t kind;
    longint effective_cycle;
    int lane_order;
    int flow;
    int slice;
    packet_record packet;
    int weight;
    int new_slice;
    bit tag_reset;
    bit resets_tag;
    bit done;
    int lane;
    longint transfer_cycle;
    int slice_before;
    int weight_before;
    tag_range_t last_before;
    tag_range_t reset_range;
    packet_record rivals[$];

    // Slices whose V the event's outcomes use
    function int_queue_t slice_list();
      int_queue_t result;
      result.push_back(slice);
      if (kind == EVENT_PACKET && packet.rival != null && !packet.rival_after)
        result.push_back(packet.alternate_slice);
      foreach (rivals[i])
        result.push_back(new_slice);
      return result;
    endfunction
  endclass

  class width_change;
    longint effective_cycle;
    int lane_order;
    int width;
  endclass

  class slice_state;
    int width;
    int watermark;
    width_change width_history[$];
    longint vtime_after[$];
    longint port_cycle[$];
    longint slice_bound[$];
    tag_t left_rank[$];
    int stack_index[$];
    longint stack_rank[$];
    int ready_run;
    longint known_cycle;
    int lane_sequence[LANES];
    int outstanding;
    model_event pending[$];
    int tie_sequence[longint];
    int tie_index[longint];
    longint dequeue_total;

    function new();
      width = DEFAULT_WIDTH;
      watermark = DEFAULT_WATERMARK;
      vtime_after.push_back(0);
      known_cycle = -1000;
    endfunction

    function longint vtime_now();
      return vtime_after[vtime_after.size() - 1];
    endfunction

    // Dequeues seen on the port up to and including a cycle
    function int count_by(longint cycle);
      int low;
      int high;
      low = 0;
      high = port_cycle.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (port_cycle[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // First dequeue that surely left the slice at or after a cycle
    function int first_bound_from(longint cycle);
      int low;
      int high;
      low = 0;
      high = slice_bound.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (slice_bound[middle] < cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // Largest rank dequeued at index first or later, or a very small value
    function longint largest_from(int first);
      int low;
      int high;
      low = 0;
      high = stack_index.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (stack_index[middle] < first)
          low = middle + 1;
        else
          high = middle;
      end
      if (low >= stack_index.size())
        return -64'sd1 <<< 62;
      return stack_rank[low];
    endfunction

    function void push_rank(int index, longint rank);
      while (stack_rank.size() > 0 && stack_rank[stack_rank.size() - 1] <= rank) begin
        void'(stack_rank.pop_back());
        void'(stack_index.pop_back());
      end
      stack_rank.push_back(rank);
      stack_index.push_back(index);
    endfunction

    function int width_at(longint cycle, int lane_order);
      for (int i = width_history.size() - 1; i >= 0; i--) begin
        if (width_history[i].effective_cycle < cycle ||
            (width_history[i].effective_cycle == cycle && width_history[i].lane_order < lane_order))
          return width_history[i].width;
      end
      return DEFAULT_WIDTH;
    endfunction

    // A descriptor of another pipe close to a width write can be tagged with
    // either width.
    function void width_choices(longint cycle, int lane_order, output int first, output int second);
      first = width_at(cycle, lane_order);
      second = first;
      for (int i = width_history.size() - 1; i >= 0; i--) begin
        if (width_history[i].lane_order != lane_order &&
            width_history[i].effective_cycle - cycle <= CROSS_PIPE_CYCLES &&
            cycle - width_history[i].effective_cycle <= CROSS_PIPE_CYCLES) begin
          second = (i > 0) ? width_history[i - 1].width : DEFAULT_WIDTH;
          if (second == first)
            second = width_history[i].width;
          return;
        end
      end
    endfunction
  endclass

  // A rank check that waits until V is known on every slice its flow used
  class deferred_check;
    packet_record packet;
    bit [19:0] rank;
    longint unwrapped;
    longint vtime_before;
    int width;
  endclass

  class iller_pifo_model;
    longint cycle;
    int errors;
    int printed;
    int print_limit;
    string first_error;
    int checked_ranks;
    int checked_orders;
    int latency_checks;
    int latency_worst;
    longint dequeues;
    longint drops;
    longint accepted;
    int handle_counter;

    tag_t last_low[FLOWS];
    longint last_span[FLOWS];
    int weight[FLOWS];
    int slice_of[FLOWS];
    int shadow_slice[FLOWS];
    int previous_weight[FLOWS];
    int previous_slice[FLOWS];
    longint weight_cycle[FLOWS];
    longint rewind_until[FLOWS];
    longint rewind_cost[FLOWS];
    int epoch[FLOWS];
    longint flow_write_cycle[FLOWS];
    model_event recent_write[FLOWS];

    model_event flow_pending[FLOWS][$];
    packet_record flow_recent[FLOWS][$];
    packet_record flow_outstanding[FLOWS][$];
    slice_state slices[SLICES];
    packet_record outstanding[int];
    packet_record armed[$];
    deferred_check deferred[$];
    int congestion_prefix[$];
    longint congestion_origin;

    function new();
      handle_counter = 0;
      errors = 0;
      printed = 0;
      print_limit = ERROR_PRINT_LIMIT;
      first_error = "";
      cycle = 0;
      reset();
    endfunction

    // A bench that judges many cases in one run lowers print_limit and
    // clears printed and first_error at the start of each case.
    function void error(string message);
      errors++;
      if (first_error.len() == 0)
        first_error = $sformatf("cycle %0d: %s", cycle, message);
      if (printed < print_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
      else if (printed == print_limit)
        $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
      printed++;
    endfunction

    // Core reset: queued entries, notices in flight and flow state are lost
    function void reset();
      for (int f = 0; f < FLOWS; f++) begin
        last_low[f] = 0;
        last_span[f] = 0;
        weight[f] = DEFAULT_WEIGHT;
        slice_of[f] = f & 3;
        shadow_slice[f] = f & 3;
        previous_weight[f] = DEFAULT_WEIGHT;
        previous_slice[f] = f & 3;
        weight_cycle[f] = -1000;
        rewind_until[f] = -1000;
        rewind_cost[f] = 0;
        epoch[f] = 0;
        flow_write_cycle[f] = -1000;
        recent_write[f] = null;
        flow_pending[f].delete();
        flow_recent[f].delete();
        flow_outstanding[f].delete();
      end
      for (int s = 0; s < SLICES; s++)
        slices[s] = new();
      outstanding.delete();
      armed.delete();
      deferred.delete();
      congestion_prefix.delete();
      congestion_prefix.push_back(0);
      congestion_origin = cycle;
    endfunction

    function int next_handle();
      int handle;
      do begin
        handle = handle_counter;
        handle_counter = (handle_counter + 1) & 16'hffff;
      end while (outstanding.exists(handle));
      return handle;
    endfunction

    function int outstanding_in_slice(int s);
      return slices[s].outstanding;
    endfunction

    function int outstanding_total();
      return outstanding.size();
    endfunction

    function longint vtime(int s);
      return slices[s].vtime_now();
    endfunction

    function int width(int s);
      return slices[s].width;
    endfunction

    // Port activity of one cycle, sampled at the clock edge
    function void observe_cycle(bit [SLICES-1:0] deq_valid, bit [SLICES-1:0] deq_ready, bit drop_valid, bit congested);
      for (int s = 0; s < SLICES; s++) begin
        if (deq_ready[s])
          slices[s].ready_run++;
        else
          slices[s].ready_run = 0;
        if (!deq_valid[s] || slices[s].ready_run >= DRAIN_CYCLES)
          slices[s].known_cycle = cycle - PORT_DELAY;
      end
      while (congestion_prefix.size() < cycle - congestion_origin)
        congestion_prefix.push_back(congestion_prefix[congestion_prefix.size() - 1]);
      congestion_prefix.push_back(congestion_prefix[congestion_prefix.size() - 1] + int'(congested));
      foreach (armed[i]) begin
        if (armed[i].latency_automatic && (drop_valid || !deq_ready[armed[i].slice]))
          armed[i].latency_armed = 0;
      end
    endfunction

    function int congestion_between(longint first, longint last);
      longint low;
      longint high;
      low = first - congestion_origin;
      high = last - congestion_origin;
      if (low < 0)
        low = 0;
      if (high > congestion_prefix.size() - 1)
        high = congestion_prefix.size() - 1;
      if (high <= low)
        return 0;
      return congestion_prefix[high] - congestion_prefix[low];
    endfunction

    // Transfer on enqN
    function packet_record enqueue(int lane, bit [63:0] descriptor);
      int flow;
      model_event entry;
      flow = int'(descriptor[61:52]);
      case (descriptor[63:62])
        2'd0: begin
          packet_record packet;
          packet = new();
          packet.handle = int'(descriptor[37:22]);
          packet.flow = flow;
          packet.length = int'(descriptor[51:38]);
          packet.lane = lane;
          packet.slice = shadow_slice[flow];
          packet.enqueue_cycle = cycle;
          packet.lane_sequence = slices[packet.slice].lane_sequence[lane]++;
          if (outstanding.exists(packet.handle))
            error($sformatf("bench reused handle %0d while it is queued", packet.handle));
          outstanding[packet.handle] = packet;
          flow_outstanding[flow].push_back(packet);
          slices[packet.slice].outstanding++;
          accepted++;
          entry = new();
          entry.kind = EVENT_PACKET;
          entry.flow = flow;
          entry.slice = packet.slice;
          entry.packet = packet;
          entry.lane = lane;
          entry.transfer_cycle = cycle;
          entry.effective_cycle = cycle + 1;
          entry.lane_order = lane + 1;
          if (recent_write[flow] != null && recent_write[flow].lane != lane &&
              cycle - recent_write[flow].transfer_cycle <= CROSS_PIPE_CYCLES)
            pair_with_write(packet, recent_write[flow], 0);
          add_event(entry);
          return packet;
        end
        2'd1: begin
          entry = new();
          entry.kind = EVENT_FLOW_WRITE;
          entry.flow = flow;
          entry.weight = int'(descriptor[51:40]);
          entry.new_slice = int'(descriptor[39:38]);
          entry.tag_reset = descriptor[37];
          entry.slice = entry.new_slice;
          entry.lane = lane;
          entry.transfer_cycle = cycle;
          entry.effective_cycle = cycle + 1;
          entry.lane_order = lane + 1;
          entry.slice_before = shadow_slice[flow];

          // Packets of other pipes still waiting close by may be granted after it
          foreach (flow_pending[flow][i]) begin
            model_event older;
            older = flow_pending[flow][i];
            if (older.kind == EVENT_PACKET && older.lane != lane && older.packet.rival == null &&
                cycle - older.transfer_cycle <= CROSS_PIPE_CYCLES)
              pair_with_write(older.packet, entry, 1);
          end
          shadow_slice[flow] = entry.new_slice;
          flow_write_cycle[flow] = cycle;
          recent_write[flow] = entry;
          add_event(entry);
        end
        2'd2: slice_write(lane, int'(descriptor[61:60]), int'(descriptor[59:58]), int'(descriptor[57:52]));
        default: ;
      endcase
      return null;
    endfunction

    // The packet keeps the outcome of the model's order in tag and slice, and
    // the swapped order in the alternate fields.
    function void pair_with_write(packet_record packet, model_event write, bit write_after);
      packet.rival = write;
      packet.rival_after = write_after;
      packet.alternate_slice = write_after ? write.new_slice : write.slice_before;
      packet.alternate_sequence = slices[packet.alternate_slice].lane_sequence[packet.lane]++;
      if (write_after)
        write.rivals.push_back(packet);
    endfunction

    // Slice writes take effect in transfer order, since the ports close
    // until the lanes have drained.
    function void slice_write(int lane, int s, int register_number, int value);
      if (register_number == 0) begin
        if (value >= WIDTH_MIN && value <= WIDTH_MAX && slices[s].outstanding == 0) begin
          width_change change;
          change = new();
          change.effective_cycle = cycle + 1;
          change.lane_order = lane + 1;
          change.width = value;
          slices[s].width_history.push_back(change);
          slices[s].width = value;
        end
      end else if (register_number == 1) begin
        if (value >= 2 && value <= WINDOW_DEPTH - 4)
          slices[s].watermark = value;
      end
    endfunction

    // A width write that meets a packet of another pipe for the same slice
    // can be taken on either side of it, while the model took them in lane
    // order. The bench settles the width from what the packet's rank shows.
    function void settle_width(int s, int value);
      width_change change;
      if (slices[s].width == value)
        return;
      if (slices[s].width_history.size() > 0) begin
        void'(slices[s].width_history.pop_back());
        slices[s].width = (slices[s].width_history.size() > 0) ?
                          slices[s].width_history[slices[s].width_history.size() - 1].width : DEFAULT_WIDTH;
      end
      if (slices[s].width != value) begin
        change = new();
        change.effective_cycle = cycle;
        change.lane_order = 0;
        change.width = value;
        slices[s].width_history.push_back(change);
        slices[s].width = value;
      end
    endfunction

    function bit event_before(model_event a, model_event b);
      return a.effective_cycle < b.effective_cycle ||
             (a.effective_cycle == b.effective_cycle && a.lane_order < b.lane_order);
    endfunction

    function void add_event(model_event entry);
      int position;
      position = flow_pending[entry.flow].size();
      while (position > 0 && event_before(entry, flow_pending[entry.flow][position - 1]))
        position--;
      flow_pending[entry.flow].insert(position, entry);
      position = slices[entry.slice].pending.size();
      while (position > 0 && event_before(entry, slices[entry.slice].pending[position - 1]))
        position--;
      slices[entry.slice].pending.insert(position, entry);
    endfunction

    // V candidates for an operation that left its port in a given cycle
    function tag_range_t vtime_range(int s, longint effective_cycle, int limit_index);
      tag_range_t range;
      int first;
      int last;
      first = slices[s].count_by(effective_cycle - VTIME_EARLY);
      last = (limit_index >= 0) ? limit_index : slices[s].port_cycle.size();
      if (last < first)
        first = last;
      range.low = tag_t'(slices[s].vtime_after[first]);
      range.span = slices[s].vtime_after[last] - slices[s].vtime_after[first];
      return range;
    endfunction

    // Tag of a packet under one order of events, with every V and width it
    // may have met
    function void tag_outcome(tag_range_t last, int s, int weight_value, int length, longint effective_cycle,
                              int lane_order, int limit_slice, int limit_index,
                              output tag_range_t tag, output bit clamp_possible, output bit clamp_certain);
      tag_range_t vtimes;
      tag_range_t point;
      tag_result_t corner;
      longint cost;
      int widths [2];
      vtimes = vtime_range(s, effective_cycle, (s == limit_slice) ? limit_index : -1);
      cost = packet_cost(length, weight_value);
      slices[s].width_choices(effective_cycle, lane_order, widths[0], widths[1]);
      clamp_possible = 0;
      clamp_certain = 1;
      for (int w = 0; w < 2; w++) begin
        for (int c = 0; c < 4; c++) begin
          corner = finish_tag(c[0] ? range_high(last) : last.low, c[1] ? range_high(vtimes) : vtimes.low, cost, widths[w]);
          point.low = corner.tag;
          point.span = 0;
          tag = (w == 0 && c == 0) ? point : range_union(tag, point);
          clamp_possible |= corner.clamped;
          clamp_certain &= corner.clamped;
        end
      end

      // Whatever the last tag, F lies from V to V + 15 * 2^G - 1. A last tag
      // known only to a range that crosses from ahead of V to behind it
      // gives no tighter bound than that.
      if (last.span >= AHEAD_LIMIT / 2 || tag.span > vtimes.span + longint'(clamp_limit(WIDTH_MAX))) begin
        tag.low = vtimes.low;
        tag.span = vtimes.span + longint'(clamp_limit(widths[0] > widths[1] ? widths[0] : widths[1]));
        clamp_possible = 1;
        clamp_certain = 0;
      end
    endfunction

    function void run_event(model_event entry, int limit_slice, int limit_index);
      int flow;
      tag_range_t vtimes;
      tag_range_t last;
      flow = entry.flow;
      if (flow_pending[flow].size() > 0 && flow_pending[flow][0] == entry)
        void'(flow_pending[flow].pop_front());
      entry.done = 1;
      last.low = last_low[flow];
      last.span = last_span[flow];
      case (entry.kind)
        EVENT_PACKET: begin
          packet_record packet;
          bit close_rewind;
          packet = entry.packet;
          close_rewind = rewind_until[flow] >= entry.effective_cycle;
          if (close_rewind) begin
            last.span += rewind_cost[flow];
            packet.epoch_uncertain = 1;
          end
          packet.last_before = last;
          tag_outcome(last, slice_of[flow], weight[flow], packet.length, entry.effective_cycle, entry.lane_order,
                      limit_slice, limit_index, packet.tag, packet.clamp_possible, packet.clamp_certain);
          packet.epoch = epoch[flow];
          packet.processed = 1;
          if (packet.slice != slice_of[flow])
            error($sformatf("model lost the slice of flow %0d", flow));
          last = packet.tag;

          // The flow write of another pipe that the model ran first may have come after the packet
          if (packet.rival != null && !packet.rival_after) begin
            model_event write;
            write = packet.rival;
            tag_outcome(write.resets_tag ? write.last_before : packet.last_before, packet.alternate_slice,
                        write.weight_before, packet.length, entry.effective_cycle, entry.lane_order,
                        limit_slice, limit_index, packet.alternate_tag, packet.alternate_clamp_possible,
                        packet.alternate_clamp_certain);
            last = range_union(last, write.resets_tag ? write.reset_range : packet.alternate_tag);
            packet.epoch_uncertain = 1;
          end

          // If the rewind in fact came after this packet, it lowers the tag it left
          if (close_rewind) begin
            last.low -= tag_t'(rewind_cost[flow]);
            last.span += rewind_cost[flow];
          end
          last_low[flow] = last.low;
          last_span[flow] = last.span;
          flow_recent[flow].push_back(packet);
          while (flow_recent[flow].size() > 0 &&
                 flow_recent[flow][0].enqueue_cycle < cycle - 4 * REWIND_EARLY)
            void'(flow_recent[flow].pop_front());
        end
        EVENT_FLOW_WRITE: begin
          entry.weight_before = weight[flow];
          entry.last_before = last;
          if (entry.weight != weight[flow] || entry.new_slice != slice_of[flow]) begin
            previous_weight[flow] = weight[flow];
            previous_slice[flow] = slice_of[flow];
            weight_cycle[flow] = entry.effective_cycle;
          end
          weight[flow] = entry.weight;

          // A tag reset sets the tag to V of the new slice, and so does a move
          // away from the slice in the flow word when the write reads it. The
          // flow's order with packets queued before is then lost.
          entry.resets_tag = entry.tag_reset || entry.new_slice != slice_of[flow];
          slice_of[flow] = entry.new_slice;
          if (entry.resets_tag) begin
            vtimes = vtime_range(entry.new_slice, entry.effective_cycle, (entry.new_slice == limit_slice) ? limit_index : -1);
            entry.reset_range = vtimes;
            last = vtimes;
            epoch[flow]++;
          end

          // Packets of other pipes that the model ran first may have come after the write
          foreach (entry.rivals[i]) begin
            packet_record packet;
            packet = entry.rivals[i];
            if (!packet.processed)
              continue;
            tag_outcome(entry.resets_tag ? entry.reset_range : packet.last_before, entry.new_slice, entry.weight,
                        packet.length, entry.effective_cycle, packet.lane + 1, limit_slice, limit_index,
                        packet.alternate_tag, packet.alternate_clamp_possible, packet.alternate_clamp_certain);
            last = range_union(last, packet.alternate_tag);
            packet.epoch_uncertain = 1;
          end
          last_low[flow] = last.low;
          last_span[flow] = last.span;
        end
        EVENT_REWIND: run_rewind(entry, limit_slice, limit_index);
        default: ;
      endcase
    endfunction

    // The slice lowers an arriving rank that lies beyond its last bucket and
    // marks it clamped, so a drop of it is not rewound either. The base is
    // unknown at the ports, but it lies less than a bucket below the lowest
    // of V and the ranks queued while the packet was. A V that jumps ahead
    // with a clamped entry can leave the base up to fifteen buckets behind
    // it while older tags are still queued.
    function bit lowered_possible(packet_record packet);
      slice_state state;
      tag_t lowest;
      tag_t high;
      tag_range_t vtimes;
      int first;
      int last_index;
      longint reach;
      state = slices[packet.slice];
      vtimes = vtime_range(packet.slice, packet.enqueue_cycle, -1);
      lowest = vtimes.low;
      high = range_high(packet.tag);
      first = state.count_by(packet.enqueue_cycle - VTIME_EARLY);
      last_index = state.left_rank.size();
      if (last_index - first > 4096)
        last_index = first + 4096;
      for (int i = first; i < last_index; i++)
        if (tag_distance(lowest, state.left_rank[i]) < 0)
          lowest = state.left_rank[i];
      foreach (outstanding[handle])
        if (outstanding[handle].slice == packet.slice && outstanding[handle].processed &&
            tag_distance(lowest, outstanding[handle].tag.low) < 0)
          lowest = outstanding[handle].tag.low;
      reach = 15 * (longint'(1) << state.width_at(packet.enqueue_cycle + 1, packet.lane + 1));
      return longint'(tag_offset(lowest, high)) >= reach && longint'(tag_offset(lowest, high)) < AHEAD_LIMIT;
    endfunction

    // The rewind's place among packets of its flow is known only to within a
    // few cycles, so packets close to it get both outcomes.
    function void run_rewind(model_event entry, int limit_slice, int limit_index);
      int flow;
      packet_record packet;
      tag_range_t last;
      tag_range_t rewound;
      longint widest;
      bit close_packet;
      int weights [$];
      int owners [$];
      flow = entry.flow;
      packet = entry.packet;
      last.low = last_low[flow];
      last.span = last_span[flow];
      if (packet.clamp_certain && (packet.rival == null || packet.alternate_clamp_certain))
        return;

      // Weights and slices the flow may have when the rewind reaches it
      weights.push_back(weight[flow]);
      owners.push_back(slice_of[flow]);
      // A rewind follows its own packet's tag, so a write that the packet
      // surely came after has been read by the rewind too.
      if (weight_cycle[flow] >= entry.effective_cycle - REWIND_EARLY &&
          !(packet.rival == null && weight_cycle[flow] <= packet.enqueue_cycle)) begin
        weights.push_back(previous_weight[flow]);
        owners.push_back(previous_slice[flow]);
      end
      foreach (flow_pending[flow][i]) begin
        model_event later;
        later = flow_pending[flow][i];
        if (later.kind == EVENT_FLOW_WRITE && later.effective_cycle <= entry.effective_cycle + REWIND_EARLY - REWIND_LATE) begin
          weights.push_back(later.weight);
          owners.push_back(later.new_slice);
        end
      end

      widest = 0;
      foreach (weights[i]) begin
        longint cost;
        tag_range_t vtimes;
        tag_range_t candidate;
        cost = packet_cost(packet.length, weights[i]);
        if (cost > widest)
          widest = cost;
        vtimes = vtime_range(owners[i], entry.effective_cycle, (owners[i] == limit_slice) ? limit_index : -1);
        candidate = tag_hull(rewound_tag(last.low, vtimes.low, cost),
                             rewound_tag(range_high(last), range_high(vtimes), cost),
                             rewound_tag(last.low, range_high(vtimes), cost),
                             rewound_tag(range_high(last), vtimes.low, cost));
        rewound = (i == 0) ? candidate : range_union(rewound, candidate);
      end
      if (packet.clamp_possible || (packet.rival != null && packet.alternate_clamp_possible) ||
          lowered_possible(packet))
        rewound = range_union(rewound, last);

      close_packet = 0;
      foreach (flow_recent[flow][i]) begin
        packet_record other_packet;
        other_packet = flow_recent[flow][i];
        if (other_packet != packet && other_packet.enqueue_cycle + 1 >= entry.effective_cycle) begin
          close_packet = 1;
          other_packet.tag.low -= tag_t'(widest);
          other_packet.tag.span += widest;
          other_packet.epoch_uncertain = 1;
        end
      end
      if (close_packet) begin
        tag_range_t lowered;
        lowered.low = last.low - tag_t'(widest);
        lowered.span = last.span + widest;
        rewound = range_union(rewound, lowered);
      end
      last_low[flow] = rewound.low;
      last_span[flow] = rewound.span;
      // Rewinds that follow one another closely can all land after one
      // packet, so their costs add up.
      if (rewind_until[flow] >= entry.effective_cycle)
        rewind_cost[flow] += widest;
      else
        rewind_cost[flow] = widest;
      rewind_until[flow] = entry.effective_cycle + REWIND_EARLY - REWIND_LATE;
      epoch[flow]++;
    endfunction

    // Run the flow's operations up to a packet that has just left its slice.
    // An older operation on another slice whose V is not yet known stops it.
    function bit settle(packet_record target, int limit_slice, int limit_index);
      while (!settled(target) && flow_pending[target.flow].size() > 0) begin
        model_event entry;
        int needed [$];
        entry = flow_pending[target.flow][0];
        needed = entry.slice_list();
        foreach (needed[i])
          if (needed[i] != limit_slice && slices[needed[i]].known_cycle < entry.effective_cycle + VTIME_LATE)
            return 0;
        run_event(entry, limit_slice, limit_index);
      end
      return settled(target);
    endfunction

    // Both outcomes of a packet paired with a flow write are known
    function bit settled(packet_record packet);
      return packet.processed && (packet.rival == null || packet.rival.done);
    endfunction

    function bit event_ready(model_event entry);
      int needed [$];
      needed = entry.slice_list();
      foreach (needed[i])
        // A stalled lane tags late, so congestion stretches the window
        if (slices[needed[i]].known_cycle < entry.effective_cycle + VTIME_LATE +
                                            2 * congestion_between(entry.effective_cycle - 8, cycle))
          return 0;
      return 1;
    endfunction

    // Run whatever V is known for, once a cycle. A flow's older operations
    // may wait in another slice's list, and they run first.
    function void process();
      for (int s = 0; s < SLICES; s++) begin
        while (slices[s].pending.size() > 0) begin
          model_event entry;
          bit blocked;
          entry = slices[s].pending[0];
          if (entry.done) begin
            void'(slices[s].pending.pop_front());
            continue;
          end
          if (!event_ready(entry))
            break;
          blocked = 0;
          while (!entry.done && !blocked) begin
            model_event first;
            first = flow_pending[entry.flow][0];
            if (first != entry && !event_ready(first))
              blocked = 1;
            else
              run_event(first, -1, -1);
          end
          if (blocked)
            break;
          void'(slices[s].pending.pop_front());
        end
      end
      // An entry armed on its own is judged once it leaves, because a
      // younger one with a smaller rank can still overtake it
      while (armed.size() > 0 && (armed[0].latency_done ||
             cycle > armed[0].enqueue_cycle + (armed[0].latency_automatic ? 4 * LATENCY_LIMIT : LATENCY_LIMIT))) begin
        packet_record packet;
        packet = armed.pop_front();
        if (!packet.latency_done && packet.latency_armed)
          error($sformatf("handle %0d (flow %0d, lane %0d) carried the smallest rank of slice %0d but was not on deq within %0d cycles of its transfer in cycle %0d",
                          packet.handle, packet.flow, packet.lane, packet.slice, LATENCY_LIMIT, packet.enqueue_cycle));
      end
      for (int i = deferred.size() - 1; i >= 0; i--) begin
        if (settled(deferred[i].packet)) begin
          check_rank(deferred[i].packet, deferred[i].rank, deferred[i].unwrapped, deferred[i].vtime_before, deferred[i].width);
          deferred.delete(i);
        end
      end
      if ((cycle & 255) == 0)
        scrub();
    endfunction

    // End of a run: whatever V is still unknown for is taken as seen
    function void flush();
      for (int s = 0; s < SLICES; s++)
        slices[s].known_cycle = cycle + 100000;
      process();
      foreach (deferred[i])
        error($sformatf("handle %0d of flow %0d: rank never checked", deferred[i].packet.handle, deferred[i].packet.flow));
      deferred.delete();
    endfunction

    // Flow-word scrubbing keeps an idle tag from aliasing ahead of V. Scrubbed
    // tags take an old V, which every later tag counts as behind.
    function void scrub();
      tag_t slice_vtime[SLICES];
      for (int s = 0; s < SLICES; s++)
        slice_vtime[s] = tag_t'(slices[s].vtime_after[slices[s].count_by(cycle - 64)]);
      for (int f = 0; f < FLOWS; f++) begin
        tag_t old_vtime;
        tag_t high;
        if (flow_pending[f].size() > 0)
          continue;
        old_vtime = slice_vtime[slice_of[f]];
        high = last_low[f] + tag_t'(last_span[f]);
        if (tag_offset(old_vtime, last_low[f]) >= tag_t'(AHEAD_LIMIT) && tag_offset(old_vtime, high) >= tag_t'(AHEAD_LIMIT) &&
            last_span[f] < AHEAD_LIMIT) begin
          last_low[f] = old_vtime;
          last_span[f] = 0;
        end
      end
    endfunction

    function void arm_latency(packet_record packet, bit automatic_check);
      packet.latency_armed = 1;
      packet.latency_automatic = automatic_check;
      armed.push_back(packet);
    endfunction

    // Earliest cycle by which an entry surely sat in its slice
    function longint arrival_bound(packet_record packet);
      return packet.enqueue_cycle + ARRIVAL_CYCLES +
             4 * congestion_between(packet.enqueue_cycle - 16, packet.enqueue_cycle + CONGESTION_WINDOW);
    endfunction

    // Transfer on deqN
    function packet_record dequeue(int s, bit [59:0] entry);
      packet_record packet;
      slice_state state;
      int handle;
      int index;
      bit [19:0] rank;
      longint vtime_before;
      longint unwrapped;
      longint delta;
      longint bound;
      int width_now;
      state = slices[s];
      handle = int'(entry[15:0]);
      rank = entry[59:40];
      index = state.port_cycle.size();
      vtime_before = state.vtime_now();
      unwrapped = vtime_before + longint'(signed'(20'(rank - vtime_before[19:0])));
      delta = longint'(20'(rank - vtime_before[19:0]));
      state.port_cycle.push_back(cycle);
      bound = -(longint'(1) << 40);
      if (state.ready_run >= DRAIN_CYCLES + PORT_DELAY)
        bound = cycle - DRAIN_CYCLES - PORT_DELAY;
      if (index > 0 && state.slice_bound[index - 1] > bound)
        bound = state.slice_bound[index - 1];
      state.slice_bound.push_back(bound);
      state.left_rank.push_back(tag_t'(unwrapped));
      state.vtime_after.push_back((delta < AHEAD_LIMIT) ? vtime_before + delta : vtime_before);
      dequeues++;
      width_now = state.width;

      if (!outstanding.exists(handle)) begin
        error($sformatf("deq%0d gave handle %0d (flow %0d, rank 0x%05h), which is not queued", s, handle, int'(entry[39:30]), rank));
        return null;
      end
      packet = outstanding[handle];
      outstanding.delete(handle);
      packet.left_slice = s;
      if (packet.slice != s) begin
        if (packet.rival != null && packet.alternate_slice == s)
          packet.lane_sequence = packet.alternate_sequence;
        else
          error($sformatf("handle %0d of flow %0d left on deq%0d, expected slice %0d", handle, packet.flow, s, packet.slice));
        slices[packet.slice].outstanding--;
        state.outstanding++;
      end
      state.outstanding--;
      if (int'(entry[39:30]) != packet.flow || int'(entry[29:16]) != packet.length)
        error($sformatf("handle %0d left with flow %0d length %0d, expected flow %0d length %0d",
                        handle, int'(entry[39:30]), int'(entry[29:16]), packet.flow, packet.length));

      if (settle(packet, s, index))
        check_rank(packet, rank, unwrapped, vtime_before, width_now);
      else begin
        deferred_check later;
        later = new();
        later.packet = packet;
        later.rank = rank;
        later.unwrapped = unwrapped;
        later.vtime_before = vtime_before;
        later.width = width_now;
        deferred.push_back(later);
      end
      check_order(packet, state, index, unwrapped, width_now);
      check_flow_order(packet);
      state.push_rank(index, unwrapped);

      // A younger entry that leaves first carried a smaller rank, so an
      // older one armed on its own no longer held the smallest
      foreach (armed[i])
        if (armed[i].latency_automatic && armed[i].slice == s && !armed[i].latency_done &&
            armed[i].enqueue_cycle < packet.enqueue_cycle)
          armed[i].latency_armed = 0;

      if (packet.latency_armed) begin
        longint latency;
        latency = cycle - packet.enqueue_cycle;
        latency_checks++;
        if (latency > latency_worst)
          latency_worst = int'(latency);
        assert (latency <= LATENCY_LIMIT)
        else error($sformatf("handle %0d carried the smallest rank of slice %0d and took %0d cycles from enq to deq", handle, s, latency));
      end
      packet.latency_done = 1;
      return packet;
    endfunction

    function bit rank_fits(tag_range_t tag, bit [19:0] rank, longint unwrapped, longint vtime_before, int width_now);
      bit [19:0] offset;
      bit [19:0] bucket_mask;
      tag_t high;
      high = range_high(tag);
      if (tag.span >= RANK_RANGE)
        return 1;
      offset = rank - tag.low[19:0];
      if (longint'(offset) <= tag.span)
        return 1;
      bucket_mask = 20'((longint'(1) << width_now) - 1);

      // Raised to the base on arrival or on refill. The base can lag V by
      // several buckets, so a tag up to 2^19 ahead of it also reads as behind.
      if ((rank & bucket_mask) == 0 && unwrapped <= vtime_before &&
          !(longint'(20'(tag.low[19:0] - rank)) + tag.span < AHEAD_LIMIT))
        return 1;

      // Lowered into the last bucket
      if ((rank & bucket_mask) == bucket_mask && longint'(20'(high[19:0] - rank)) < AHEAD_LIMIT)
        return 1;
      return 0;
    endfunction

    // A packet paired with a flow write is held to the outcome of the order
    // that its slice shows. Where both orders use one slice, either passes.
    function void check_rank(packet_record packet, bit [19:0] rank, longint unwrapped, longint vtime_before, int width_now);
      bit usual;
      bit swapped;
      checked_ranks++;
      usual = packet.left_slice == packet.slice;
      swapped = packet.rival != null && packet.left_slice == packet.alternate_slice;
      if (!usual && !swapped)
        usual = 1;
      if (usual && rank_fits(packet.tag, rank, unwrapped, vtime_before, width_now))
        return;
      if (swapped && rank_fits(packet.alternate_tag, rank, unwrapped, vtime_before, width_now))
        return;
      if (swapped && !usual)
        error($sformatf("handle %0d of flow %0d on slice %0d: rank 0x%05h, finish tag after the flow write's order allows 0x%011h to 0x%011h%s (V 0x%011h, G %0d)",
                        packet.handle, packet.flow, packet.left_slice, rank, packet.alternate_tag.low,
                        range_high(packet.alternate_tag), packet.alternate_clamp_possible ? " clamped" : "",
                        tag_t'(vtime_before), width_now));
      else
        error($sformatf("handle %0d of flow %0d on slice %0d: rank 0x%05h, finish tag allows 0x%011h to 0x%011h%s (V 0x%011h, G %0d)",
                        packet.handle, packet.flow, packet.left_slice, rank, packet.tag.low, range_high(packet.tag),
                        packet.clamp_possible ? " clamped" : "", tag_t'(vtime_before), width_now));
    endfunction

    // Order bound: nothing dequeued while this entry sat in the slice lies in
    // a higher bucket than it does.
    function void check_order(packet_record packet, slice_state state, int index, longint unwrapped, int width_now);
      int first;
      longint largest;
      longint key;
      first = state.first_bound_from(arrival_bound(packet));
      checked_orders++;
      if (first < index) begin
        largest = state.largest_from(first);
        if ((largest >>> width_now) > (unwrapped >>> width_now))
          error($sformatf("order bound: handle %0d (flow %0d, rank 0x%05h) left slice %0d after a rank 0x%05h of a higher bucket (G %0d)",
                          packet.handle, packet.flow, 20'(unwrapped), packet.slice, 20'(largest), width_now));
      end
      // Equal ranks from one lane leave in lane order
      if ((unwrapped & ((longint'(1) << width_now) - 1)) != 0) begin
        key = unwrapped * LANES + packet.lane;
        if (state.tie_sequence.exists(key) && state.tie_sequence[key] > packet.lane_sequence &&
            state.tie_index[key] >= first)
          error($sformatf("equal ranks 0x%05h from lane %0d left slice %0d out of their arrival order (handle %0d)",
                          20'(unwrapped), packet.lane, packet.slice, packet.handle));
        if (!state.tie_sequence.exists(key) || state.tie_sequence[key] < packet.lane_sequence) begin
          state.tie_sequence[key] = packet.lane_sequence;
          state.tie_index[key] = index;
        end
      end
      state.dequeue_total++;
      if ((state.dequeue_total & 4095) == 0) begin
        state.tie_sequence.delete();
        state.tie_index.delete();
      end
    endfunction

    function bit order_exempt(packet_record older, packet_record newer);
      if (older.slice != newer.slice)
        return 1;
      if (!older.processed || !newer.processed || older.epoch != newer.epoch || older.epoch_uncertain || newer.epoch_uncertain)
        return 1;
      if (older.lane != newer.lane)
        return 1;
      return 0;
    endfunction

    function void check_flow_order(packet_record packet);
      int flow;
      int position;
      flow = packet.flow;
      position = 0;
      while (position < flow_outstanding[flow].size() && flow_outstanding[flow][position] != packet) begin
        if (!order_exempt(flow_outstanding[flow][position], packet))
          error($sformatf("flow %0d: handle %0d left before the older handle %0d", flow, packet.handle,
                          flow_outstanding[flow][position].handle));
        position++;
      end
      if (position < flow_outstanding[flow].size())
        flow_outstanding[flow].delete(position);
    endfunction

    // Notice on the drop port
    function packet_record drop(int flow, int length, int handle);
      packet_record packet;
      model_event entry;
      drops++;
      if (!outstanding.exists(handle)) begin
        error($sformatf("drop notice for handle %0d (flow %0d), which is not queued", handle, flow));
        return null;
      end
      packet = outstanding[handle];
      outstanding.delete(handle);
      slices[packet.slice].outstanding--;
      if (flow != packet.flow || length != packet.length)
        error($sformatf("drop of handle %0d gave flow %0d length %0d, expected flow %0d length %0d",
                        handle, flow, length, packet.flow, packet.length));
      for (int i = 0; i < flow_outstanding[packet.flow].size(); i++) begin
        if (flow_outstanding[packet.flow][i] == packet) begin
          flow_outstanding[packet.flow].delete(i);
          break;
        end
      end
      packet.latency_done = 1;
      entry = new();
      entry.kind = EVENT_REWIND;
      entry.flow = packet.flow;
      entry.slice = shadow_slice[packet.flow];
      entry.packet = packet;
      entry.effective_cycle = cycle - REWIND_EARLY;
      if (entry.effective_cycle <= packet.enqueue_cycle + 1)
        entry.effective_cycle = packet.enqueue_cycle + 2;
      entry.lane_order = 0;
      add_event(entry);
      return packet;
    endfunction
  endclass

endpackage
