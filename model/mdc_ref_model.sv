// Blackcap-MDC reference model

package mdc_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BASELINE = -1;
  localparam int UNKNOWN = -2;

  // ID register and IDCODE
  localparam bit [31:0] ID_REGISTER_VALUE = 32'h6D44_4301;
  localparam int REVISION = int'(ID_REGISTER_VALUE[31:28]);

  // How a link error set stands to a LINK_STATUS write.
  // LINK_SET_UNORDERED is for a set that the bench cannot place before or in
  // the clear's core_clk cycle, so either value of bit 0 is allowed after it.
  typedef enum {LINK_SET_NONE, LINK_SET_SAME_CYCLE, LINK_SET_UNORDERED} link_set_t;

  // One allowed value of a byte and the descriptor that may leave it there
  typedef struct {
    byte unsigned value;
    bit wild;
    int owner;
  } entry_t;

  // Set of byte values, bit v for value v
  typedef bit [255:0] valset_t;

  localparam valset_t ANY_VALUE = '1;

  // Give the memory content that no store has written
  function automatic byte unsigned memory_init(bit [39:0] address);
    int sum;
    sum = int'(address[7:0]) * 157 + int'(address[15:8]) * 59 + int'(address[23:16]) * 23;
    sum = sum + int'(address[31:24]) * 5 + int'(address[39:32]) * 3 + 90;
    return byte'(sum[7:0]);
  endfunction

  function automatic longint chunks_touched(bit [39:0] address, int length);
    longint first;
    longint last;
    first = longint'(address) >>> 5;
    last = (longint'(address) + longint'(length) - 1) >>> 5;
    return last - first + 1;
  endfunction

  class mdc_desc;
    int id;
    bit [39:0] mem_addr;
    int buf_offset;
    int quadrant;
    bit store;
    int thread;
    int row_len;
    int row_count;
    int mem_stride;
    int buf_pitch;

    int submit_seq;
    int done_seq;
    bit done;
    bit discarded;
    int discard_seq;

    bit counted;
    bit ordered;
    int beats;
    longint last_chunk;
    valset_t row_values[bit [39:0]];
    bit written[bit [39:0]];

    function new();
      id = -1;
      done_seq = -1;
      last_chunk = -1;
    endfunction

    function void set(bit [39:0] mem_addr, int buf_offset, int quadrant, bit store, int thread,
                      int row_len, int row_count, int mem_stride, int buf_pitch);
      this.mem_addr = mem_addr;
      this.buf_offset = buf_offset & 4095;
      this.quadrant = quadrant;
      this.store = store;
      this.thread = thread;
      this.row_len = row_len;
      this.row_count = row_count;
      this.mem_stride = mem_stride;
      this.buf_pitch = buf_pitch & 4095;
    endfunction

    function void from_words(bit [31:0] w0, bit [31:0] w1, bit [31:0] w2, bit [31:0] w3);
      mem_addr = {w1[7:0], w0};
      buf_offset = int'(w1[19:8]);
      quadrant = int'(w1[21:20]);
      store = w1[22];
      thread = int'(w1[27:24]);
      row_len = int'(w2[12:0]);
      row_count = int'(w2[28:16]);
      mem_stride = {{12{w3[19]}}, w3[19:0]};
      buf_pitch = int'(w3[31:20]);
    endfunction

    function bit [31:0] word(int index);
      bit [31:0] w;
      case (index)
        0: w = mem_addr[31:0];
        1: w = {4'b0, 4'(thread), 1'b0, store, 2'(quadrant), 12'(buf_offset), mem_addr[39:32]};
        2: w = {3'b0, 13'(row_count), 3'b0, 13'(row_len)};
        default: w = {12'(buf_pitch), 20'(mem_stride)};
      endcase
      return w;
    endfunction

    function bit empty();
      return row_len == 0 || row_count == 0;
    endfunction

    function bit [39:0] mem_byte(int row, int index);
      longint offset;
      offset = longint'(row) * longint'(mem_stride) + longint'(index);
      return mem_addr + 40'(offset);
    endfunction

    function int buf_byte(int row, int index);
      return (buf_offset + row * buf_pitch + index) & 4095;
    endfunction

    function int span_len();
      if (empty())
        return 0;
      return (row_count - 1) * buf_pitch + row_len;
    endfunction

    function bit overlaps(mdc_desc other);
      int own_len;
      int other_len;
      own_len = span_len();
      other_len = other.span_len();
      if (own_len == 0 || other_len == 0)
        return 0;
      if (own_len >= 4096 || other_len >= 4096)
        return 1;
      return ((other.buf_offset - buf_offset) & 4095) < own_len ||
             ((buf_offset - other.buf_offset) & 4095) < other_len;
    endfunction

    // Tell whether this is the packed case of the beat count table
    function bit packed_rows(output int row_log2, output int stride_log2);
      row_log2 = 0;
      stride_log2 = 0;
      if (empty())
        return 0;
      while (row_log2 < 13 && (1 << row_log2) < row_len)
        row_log2++;
      while (stride_log2 < 5 && (1 << stride_log2) < mem_stride)
        stride_log2++;
      return (1 << row_log2) == row_len && (1 << stride_log2) == mem_stride &&
             row_log2 < stride_log2 && stride_log2 <= 4 && buf_pitch == row_len &&
             (mem_addr % row_len) == 0;
    endfunction

    // Give the read or write beat count, exact where low equals high
    function void beat_bounds(output longint low, output longint high);
      int row_log2;
      int stride_log2;
      longint chunks;
      longint crossings;
      longint row_chunks;
      low = 0;
      high = 0;
      if (empty())
        return;
      if (packed_rows(row_log2, stride_log2)) begin
        chunks = chunks_touched(mem_addr, (row_count - 1) * mem_stride + row_len);
        crossings = ((buf_offset % 32) + row_count * row_len - 1) / 32;
        low = chunks;
        high = store ? chunks : chunks + crossings;
        return;
      end
      for (int row = 0; row < row_count; row++) begin
        row_chunks = chunks_touched(mem_byte(row, 0), row_len);
        low += row_chunks;
        if (store || (mem_byte(row, 0) % 8) == (buf_byte(row, 0) % 8))
          high += row_chunks;
        else
          high += 2 * row_chunks;
      end
    endfunction

    function string image();
      return $sformatf("#%0d %s t%0d q%0d mem 0x%010h buf %0d len %0d x %0d stride %0d pitch %0d",
                       id, store ? "store" : "load", thread, quadrant, mem_addr, buf_offset,
                       row_len, row_count, mem_stride, buf_pitch);
    endfunction
  endclass

  class mdc_model;
    mdc_desc descs[$];
    entry_t load_buffer[4][4096][$];
    byte unsigned store_buffer[4][4096][$];
    entry_t memory[bit [39:0]][$];
    int thread_queue[16][$];
    int completed[16];
    int active_stores[$];
    int seq;
    bit link_error;
    bit link_error_either;

    function new();
      forget_buffers();
    endfunction

    // Mark every buffer byte unknown
    function void forget_buffers();
      entry_t unknown;
      unknown.value = 0;
      unknown.wild = 1;
      unknown.owner = UNKNOWN;
      for (int q = 0; q < 4; q++)
        for (int b = 0; b < 4096; b++) begin
          load_buffer[q][b] = {unknown};
          store_buffer[q][b] = {};
        end
    endfunction

    // Allow these values on every load buffer byte, alone or besides what it may hold
    function void allow_buffers(byte unsigned values[$], bit keep);
      entry_t item;
      item.wild = 0;
      item.owner = UNKNOWN;
      for (int q = 0; q < 4; q++)
        for (int b = 0; b < 4096; b++) begin
          if (!keep)
            load_buffer[q][b] = {};
          foreach (values[k]) begin
            item.value = values[k];
            add_entry(load_buffer[q][b], item);
          end
        end
    endfunction

    // Order of effects that the bench can rely on
    function bit precedes(int earlier, int later);
      mdc_desc x;
      mdc_desc y;
      if (earlier < 0)
        return later >= 0;
      if (later < 0 || earlier == later)
        return 0;
      x = descs[earlier];
      y = descs[later];
      if (x.done && x.done_seq < y.submit_seq)
        return 1;
      if (x.discarded && x.discard_seq < y.submit_seq)
        return 1;
      if (x.id > y.id || x.thread != y.thread)
        return 0;
      if (x.store || y.store)
        return 1;
      return x.quadrant == y.quadrant && x.overlaps(y);
    endfunction

    function void add_entry(ref entry_t list[$], input entry_t item);
      foreach (list[k])
        if (list[k].owner == item.owner && list[k].wild == item.wild && list[k].value == item.value)
          return;
      list.push_back(item);
    endfunction

    // Drop entries that a completed descriptor has overwritten
    function void prune(ref entry_t list[$]);
      entry_t kept[$];
      bit dominated;
      foreach (list[e]) begin
        dominated = 0;
        foreach (list[f])
          if (list[f].owner >= 0 && descs[list[f].owner].done && precedes(list[e].owner, list[f].owner))
            dominated = 1;
        if (!dominated)
          kept.push_back(list[e]);
      end
      list = kept;
    endfunction

    function valset_t set_of(entry_t list[$]);
      valset_t values;
      values = '0;
      foreach (list[k]) begin
        if (list[k].wild)
          return ANY_VALUE;
        values[list[k].value] = 1'b1;
      end
      return values;
    endfunction

    function void touch_memory(bit [39:0] address);
      entry_t initial_entry;
      if (memory.exists(address))
        return;
      initial_entry.value = memory_init(address);
      initial_entry.wild = 0;
      initial_entry.owner = BASELINE;
      memory[address] = {initial_entry};
    endfunction

    // Add the memory values that a load may read to a buffer byte
    function void add_visible(ref entry_t list[$], input bit [39:0] address, input int reader);
      entry_t item;
      entry_t writers[$];
      bit hidden;
      item.owner = reader;
      item.wild = 0;
      if (!memory.exists(address)) begin
        item.value = memory_init(address);
        add_entry(list, item);
        return;
      end
      writers = memory[address];
      foreach (writers[e]) begin
        hidden = 0;
        foreach (writers[f])
          if (writers[f].owner != writers[e].owner && precedes(writers[e].owner, writers[f].owner) &&
              precedes(writers[f].owner, reader))
            hidden = 1;
        if (!hidden) begin
          item.value = writers[e].value;
          item.wild = writers[e].wild;
          add_entry(list, item);
        end
      end
    endfunction

    // Record a descriptor just before its DESC3 write
    function void submit(mdc_desc d);
      bit [39:0] address;
      bit seen[bit [39:0]];
      entry_t item;
      entry_t list[$];
      byte unsigned source[$];
      int b;
      d.id = descs.size();
      d.submit_seq = ++seq;
      descs.push_back(d);
      thread_queue[d.thread].push_back(d.id);
      if (d.empty())
        return;
      if (!d.store) begin
        for (int row = 0; row < d.row_count; row++)
          for (int i = 0; i < d.row_len; i++)
            add_visible(load_buffer[d.quadrant][d.buf_byte(row, i)], d.mem_byte(row, i), d.id);
        return;
      end

      // Any row may pass a byte on the way, the last row covering it stays
      active_stores.push_back(d.id);
      item.owner = d.id;
      for (int row = d.row_count - 1; row >= 0; row--)
        for (int i = 0; i < d.row_len; i++) begin
          address = d.mem_byte(row, i);
          b = d.buf_byte(row, i);
          source = store_buffer[d.quadrant][b];
          if (!d.row_values.exists(address))
            d.row_values[address] = '0;
          if (source.size() == 0)
            d.row_values[address] = ANY_VALUE;
          foreach (source[k])
            d.row_values[address][source[k]] = 1'b1;
          if (seen.exists(address))
            continue;
          seen[address] = 1;
          touch_memory(address);
          list = memory[address];
          item.wild = source.size() == 0;
          item.value = 0;
          if (item.wild)
            add_entry(list, item);
          foreach (source[k]) begin
            item.value = source[k];
            add_entry(list, item);
          end
          memory[address] = list;
        end
    endfunction

    // Take back a descriptor whose DESC3 write was lost
    function void withdraw(mdc_desc d);
      foreach (thread_queue[d.thread][k])
        if (thread_queue[d.thread][k] == d.id) begin
          thread_queue[d.thread].delete(k);
          break;
        end
      d.discarded = 1;
      d.discard_seq = ++seq;
    endfunction

    // Drop the bytes of a load whose responses were all discarded
    function void forget_load(mdc_desc d);
      int b;
      for (int row = 0; row < d.row_count; row++)
        for (int i = 0; i < d.row_len; i++) begin
          b = d.buf_byte(row, i);
          for (int k = load_buffer[d.quadrant][b].size() - 1; k >= 0; k--)
            if (load_buffer[d.quadrant][b][k].owner == d.id)
              load_buffer[d.quadrant][b].delete(k);
        end
    endfunction

    function void mark_done(mdc_desc d);
      entry_t list[$];
      d.done = 1;
      d.done_seq = ++seq;
      if (d.empty())
        return;
      foreach (active_stores[k])
        if (active_stores[k] == d.id) begin
          active_stores.delete(k);
          break;
        end
      if (d.store) begin
        foreach (d.row_values[a]) begin
          list = memory[a];
          prune(list);
          memory[a] = list;
        end
      end
      else begin
        for (int row = 0; row < d.row_count; row++)
          for (int i = 0; i < d.row_len; i++)
            prune(load_buffer[d.quadrant][d.buf_byte(row, i)]);
      end
    endfunction

    // Apply a THREAD_STATUS value and give the descriptors it completes
    function string observe(int thread, bit [31:0] status, ref mdc_desc finished[$]);
      int count;
      int pending;
      count = (int'(status[7:0]) - completed[thread]) & 255;
      pending = int'(status[12:8]);
      if (count > thread_queue[thread].size())
        return $sformatf("thread %0d completed %0d, only %0d were pending", thread, count,
                         thread_queue[thread].size());
      if (pending != thread_queue[thread].size() - count)
        return $sformatf("thread %0d shows %0d pending, expected %0d (status 0x%08h)", thread,
                         pending, thread_queue[thread].size() - count, status);
      repeat (count) begin
        mdc_desc d;
        d = descs[thread_queue[thread].pop_front()];
        mark_done(d);
        finished.push_back(d);
      end
      completed[thread] = (completed[thread] + count) & 255;
      return "";
    endfunction

    function int pending(int thread);
      return thread_queue[thread].size();
    endfunction

    function int pending_all();
      int total;
      total = 0;
      for (int t = 0; t < 16; t++)
        total += thread_queue[t].size();
      return total;
    endfunction

    // Flag a response for a tag not in flight
    function void link_response_unknown();
      link_error = 1;
      link_error_either = 0;
    endfunction

    // Apply a LINK_STATUS write at the core_clk edge that acknowledges it.
    // A set in the same cycle wins over the clear, so that no error is lost.
    function void link_write(bit [31:0] data, link_set_t link_set = LINK_SET_NONE);
      case (link_set)
        LINK_SET_SAME_CYCLE: begin
          link_error = 1;
          link_error_either = 0;
        end
        LINK_SET_UNORDERED: begin
          link_error = 1;
          link_error_either = data[0];
        end
        default: begin
          if (data[0]) begin
            link_error = 0;
            link_error_either = 0;
          end
        end
      endcase
    endfunction

    // Give the LINK_STATUS value
    function bit [31:0] link_status(int reads_in_flight);
      return {16'd0, 8'(reads_in_flight), 7'd0, link_error};
    endfunction

    // Check a LINK_STATUS read, and settle bit 0 where either value was allowed.
    // Give reads_in_flight as -1 to leave bits 15:8 unchecked.
    function string observe_link(bit [31:0] value, int reads_in_flight = -1);
      bit [31:0] mask;
      bit [31:0] expected;
      mask = '1;
      if (reads_in_flight < 0)
        mask[15:8] = '0;
      if (link_error_either)
        mask[0] = 1'b0;
      expected = link_status(reads_in_flight < 0 ? 0 : reads_in_flight);
      if ((value & mask) != (expected & mask))
        return $sformatf("LINK_STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", value, expected,
                         mask);
      link_error = value[0];
      link_error_either = 0;
      return "";
    endfunction

    // Drop the queued and running descriptors and the link error at a core reset
    function void discard_all();
      seq++;
      link_error = 0;
      link_error_either = 0;
      for (int t = 0; t < 16; t++) begin
        foreach (thread_queue[t][k]) begin
          descs[thread_queue[t][k]].discarded = 1;
          descs[thread_queue[t][k]].discard_seq = seq;
        end
        thread_queue[t] = {};
        completed[t] = 0;
      end
    endfunction

    // Let a pending store that covers this buffer byte carry the new value too
    function bit store_pending(int q, int b, byte unsigned value);
      bit [39:0] address;
      entry_t item;
      entry_t list[$];
      bit found;
      found = 0;
      foreach (active_stores[k]) begin
        mdc_desc d;
        d = descs[active_stores[k]];
        if (d.quadrant == q && !d.discarded)
          for (int row = 0; row < d.row_count; row++)
            if (((b - d.buf_byte(row, 0)) & 4095) < d.row_len) begin
              found = 1;
              address = d.mem_byte(row, (b - d.buf_byte(row, 0)) & 4095);
              d.row_values[address][value] = 1'b1;
              item.value = value;
              item.wild = 0;
              item.owner = d.id;
              list = memory[address];
              add_entry(list, item);
              memory[address] = list;
            end
      end
      return found;
    endfunction

    function void fabric_write(int q, int word, bit [63:0] data, bit [7:0] mask);
      int b;
      for (int i = 0; i < 8; i++)
        if (mask[i]) begin
          b = word * 8 + i;
          if (store_pending(q, b, data[8*i +: 8]))
            store_buffer[q][b].push_back(data[8*i +: 8]);
          else
            store_buffer[q][b] = {data[8*i +: 8]};
        end
    endfunction

    function valset_t load_allowed(int q, int b);
      return set_of(load_buffer[q][b]);
    endfunction

    function valset_t memory_allowed(bit [39:0] address);
      valset_t values;
      if (memory.exists(address))
        return set_of(memory[address]);
      values = '0;
      values[memory_init(address)] = 1'b1;
      return values;
    endfunction

    // Find the store that may put this value on this byte
    function int write_owner(bit [39:0] address, byte unsigned value);
      foreach (active_stores[k])
        if (descs[active_stores[k]].row_values.exists(address))
          if (descs[active_stores[k]].row_values[address][value])
            return active_stores[k];
      return -1;
    endfunction
  endclass

endpackage
