// Thread sequencer
module thread_seq
  import mdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_valid,
  output logic         push_ready,
  input  desc_t        push_desc,

  input  logic [3:0]   status_thread,
  output logic [12:0]  status_value,

  output logic         ld_desc_valid,
  input  logic         ld_desc_ready,
  output desc_t        ld_desc,
  input  logic         ld_issued_valid,
  input  logic [3:0]   ld_issued_thread,
  input  logic         ld_issued_slot,
  input  logic         ld_done_valid,
  input  logic [3:0]   ld_done_thread,
  input  logic         ld_done_slot,

  output logic         st_desc_valid,
  input  logic         st_desc_ready,
  output desc_t        st_desc,
  input  logic         st_issued_valid,
  input  logic [3:0]   st_issued_thread,
  input  logic         st_issued_slot,
  input  logic         st_done_valid,
  input  logic [3:0]   st_done_thread,
  input  logic         st_done_slot,

  input  logic         scan_en,
  input  logic         bist_sel,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wr_data,
  output logic [127:0] bist_rd_data
);

  // Queue word. depends is set when the descriptor must wait for the one
  // pushed before it in its thread to complete.
  typedef struct packed {
    logic        depends;
    logic [39:0] mem_addr;
    logic [11:0] buf_offset;
    logic [1:0]  quadrant;
    logic        store;
    logic [12:0] row_len;
    logic [12:0] row_count;
    logic [19:0] mem_stride;
    logic [11:0] buf_pitch;
  } queue_word_t;

  // Last pushed descriptor of a thread. span_last is the buffer length of a
  // load's span less one, saturated at 4095, which then overlaps every load
  // of its quadrant.
  typedef struct packed {
    logic        store;
    logic [1:0]  quadrant;
    logic [11:0] buf_offset;
    logic [11:0] span_last;
  } pushed_t;

  // Thread state
  logic [3:0]  next_index [THREADS];
  logic [3:0]  tail_index [THREADS];
  logic [4:0]  pending    [THREADS];
  logic [1:0]  active     [THREADS];
  logic [7:0]  completed  [THREADS];
  logic [1:0]  issued     [THREADS];
  logic [1:0]  finished   [THREADS];
  pushed_t     last_push  [THREADS];
  logic [THREADS-1:0] last_store;
  logic [THREADS-1:0] blocked;
  logic [THREADS-1:0] in_flight;

  // Held push and its span
  typedef enum logic [2:0] {SPAN_IDLE, SPAN_MULTIPLY, SPAN_ADD, SPAN_DIFFER, SPAN_COMPARE, SPAN_WRITE} span_state_t;
  span_state_t span_state;
  logic [3:0]  hold_thread;
  queue_word_t hold_word;
  logic [3:0]  span_step;
  logic [12:0] span_rows;
  logic [11:0] span_pitch;
  logic [12:0] span_row_last;
  logic [11:0] span_acc;
  logic        span_over;
  logic [13:0] span_product;
  logic [13:0] span_total;
  logic [11:0] span_last;
  pushed_t     span_prev;
  logic [11:0] span_ahead;
  logic [11:0] span_behind;

  // Push and queue port
  logic        push_accept;
  logic        write_pending;
  logic        queue_write;
  logic        queue_enable;
  logic [7:0]  queue_addr;
  logic [127:0] queue_rd_data;

  // Pick
  logic [4:0]  waiting [THREADS];
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] eligible_q;
  logic [THREADS-1:0] ahead;
  logic [THREADS-1:0] candidates;
  logic [THREADS-1:0] grant;
  logic [3:0]  grant_thread;
  logic [THREADS-1:0] rr_mask;
  logic        pick;

  // Stage R: queue read
  logic        read_valid;
  logic [3:0]  read_thread;

  // Stage F: queue data out
  logic        fetch_valid;
  logic [3:0]  fetch_thread;
  logic        fetch_slot;
  queue_word_t fetch_word;

  // Stage C: output register load
  logic        check_valid;
  logic [3:0]  check_thread;
  logic        check_slot;
  queue_word_t check_word;
  logic        check_zero;
  logic        check_take_load;
  logic        check_take_store;
  logic        check_drop_load;
  logic        check_drop_store;
  logic        load_free;
  logic        store_free;

  // Turns at the output registers
  logic [3:0]  load_turn;
  logic [3:0]  store_turn;
  logic [THREADS-1:0] load_claim;
  logic [THREADS-1:0] store_claim;
  logic        load_claimed_ahead;
  logic        store_claimed_ahead;

  // Stage D: decide and start
  logic        decide_valid;
  logic [3:0]  decide_thread;
  logic        decide_zero;
  logic        decide_store;
  logic        decide_taken;
  logic        decide_dependent;
  logic        decide_go;
  logic        start;
  logic        stall;
  logic        resolved_valid;
  logic [3:0]  resolved_thread;

  // Take a push into the hold register
  assign push_ready = span_state == SPAN_IDLE && !pending[push_desc.thread][4];
  assign push_accept = push_valid && push_ready;

  always_ff @(posedge clk) begin
    if (push_accept) begin
      hold_thread <= push_desc.thread;
      hold_word.mem_addr <= push_desc.mem_addr;
      hold_word.buf_offset <= push_desc.buf_offset;
      hold_word.quadrant <= push_desc.quadrant;
      hold_word.store <= push_desc.store;
      hold_word.row_len <= push_desc.row_len;
      hold_word.row_count <= push_desc.row_count;
      hold_word.mem_stride <= push_desc.mem_stride;
      hold_word.buf_pitch <= push_desc.buf_pitch;
    end
  end

  // Keep the last push of each thread for the next one's dependency
  always_ff @(posedge clk) begin
    if (queue_write) begin
      last_push[hold_thread].store <= hold_word.store;
      last_push[hold_thread].quadrant <= hold_word.quadrant;
      last_push[hold_thread].buf_offset <= hold_word.buf_offset;
      last_push[hold_thread].span_last <= span_last;
    end
  end

  // Work out the span of the held push, one pitch bit per cycle
  assign span_product = {1'b0, span_acc, 1'b0} + (span_pitch[11] ? {1'b0, span_rows} : 14'd0);
  assign span_total = {2'b00, span_acc} + {1'b0, span_row_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_state <= SPAN_IDLE;
    end else begin
      case (span_state)
        SPAN_IDLE: begin
          if (push_accept) begin
            span_state <= SPAN_MULTIPLY;
          end
        end
        SPAN_MULTIPLY: begin
          if (span_step == 4'd0) begin
            span_state <= SPAN_ADD;
          end
        end
        SPAN_ADD: begin
          span_state <= SPAN_DIFFER;
        end
        SPAN_DIFFER: begin
          span_state <= SPAN_COMPARE;
        end
        SPAN_COMPARE: begin
          span_state <= SPAN_WRITE;
        end
        default: begin
          if (queue_write) begin
            span_state <= SPAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (span_state)
      SPAN_IDLE: begin
        span_step <= 4'd11;
        span_rows <= push_desc.row_count - 13'd1;
        span_pitch <= push_desc.buf_pitch;
        span_row_last <= push_desc.row_len - 13'd1;
        span_acc <= '0;
        span_over <= 1'b0;
      end
      SPAN_MULTIPLY: begin
        span_step <= span_step - 4'd1;
        span_pitch <= span_pitch << 1;
        span_acc <= span_product[11:0];
        span_over <= span_over || span_product[13:12] != 2'b00;
      end
      SPAN_ADD: begin
        if (span_over || span_total >= 14'd4095) begin
          span_last <= 12'hfff;
        end else begin
          span_last <= span_total[11:0];
        end
        span_prev <= last_push[hold_thread];
      end
      SPAN_DIFFER: begin
        span_ahead <= hold_word.buf_offset - span_prev.buf_offset;
        span_behind <= span_prev.buf_offset - hold_word.buf_offset;
      end
      SPAN_COMPARE: begin
        hold_word.depends <= hold_word.store || span_prev.store
                          || (hold_word.quadrant == span_prev.quadrant
                              && (span_ahead <= span_prev.span_last || span_behind <= span_last));
      end
      default: begin
      end
    endcase
  end

  // Write the held push in a cycle without a queue read
  assign write_pending = span_state == SPAN_WRITE;
  assign queue_write = write_pending && !read_valid;

  // Share the queue SRAM between reads and pushes
  assign queue_enable = read_valid || queue_write;
  assign queue_addr = read_valid ? {read_thread, next_index[read_thread]} : {hold_thread, tail_index[hold_thread]};

  sram_1p_256x128 u_queue (
    .clk          (clk),
    .enable       (queue_enable),
    .write        (!read_valid),
    .addr         (queue_addr),
    .wr_data      ({{(128 - $bits(queue_word_t)){1'b0}}, hold_word}),
    .rd_data      (queue_rd_data),
    .scan_en      (scan_en),
    .bist_sel     (bist_sel),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_wr_data (bist_wr_data)
  );

  assign bist_rd_data = queue_rd_data;

  // Find threads that may start their next descriptor. A held push counts
  // as pending at once but cannot start before its queue write. The result
  // is registered, which is safe because a thread only loses its turn by its
  // own start or stall, and it stays in flight for one cycle after either.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      waiting[t] = pending[t] - {3'b000, active[t]};
      eligible[t] = waiting[t] > {4'd0, span_state != SPAN_IDLE && hold_thread == 4'(t)}
                 && !active[t][1]
                 && (active[t] == 2'd0 || (issued[t][~next_index[t][0]] && !last_store[t] && !blocked[t]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  // Pick one round robin
  always_comb begin
    ahead = rr_mask;
    candidates = (eligible_q & ~in_flight & ahead) != '0 ? eligible_q & ~in_flight & ahead : eligible_q & ~in_flight;
    for (int t = 0; t < THREADS; t++) begin
      grant[t] = candidates[t] && (candidates & ((16'd1 << t) - 16'd1)) == '0;
    end
    grant_thread = '0;
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (t[b] && grant[t]) begin
          grant_thread[b] = 1'b1;
        end
      end
    end
    pick = candidates != '0 && !write_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      if (pick) begin
        for (int t = 0; t < THREADS; t++) begin
          rr_mask[t] <= (grant & ((16'd1 << t) - 16'd1)) != '0;
        end
      end
      read_valid <= pick;
      fetch_valid <= read_valid;
      check_valid <= fetch_valid;
      decide_valid <= check_valid;
    end
  end

  // Read the queue entry
  always_ff @(posedge clk) begin
    read_thread <= grant_thread;
    fetch_thread <= read_thread;
    fetch_slot <= next_index[read_thread][0];
  end

  assign fetch_word = queue_rd_data[$bits(queue_word_t)-1:0];

  // Register the entry
  always_ff @(posedge clk) begin
    check_thread <= fetch_thread;
    check_slot <= fetch_slot;
    check_word <= fetch_word;
    check_zero <= fetch_word.row_len == '0 || fetch_word.row_count == '0;
  end

  // Find a thread that claimed the candidate's output register ahead of it
  // A candidate that finds its output register taken is dropped and picked
  // again later, and keeps a claim on that register. Claims are served in
  // round-robin order from the thread after the last one that took the
  // register, so that the picks that rotate meanwhile decide nothing. A
  // claim exists only once the register has been taken, so its thread field
  // is set by then.
  assign load_turn = ld_desc.thread + 4'd1;
  assign store_turn = st_desc.thread + 4'd1;

  always_comb begin
    load_claimed_ahead = 1'b0;
    store_claimed_ahead = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (load_claim[t] && eligible_q[t] && 4'(4'(t) - load_turn) < 4'(check_thread - load_turn)) begin
        load_claimed_ahead = 1'b1;
      end
      if (store_claim[t] && eligible_q[t] && 4'(4'(t) - store_turn) < 4'(check_thread - store_turn)) begin
        store_claimed_ahead = 1'b1;
      end
    end
  end

  // Load the output register early, and set its valid once the start is sure
  assign load_free = (!ld_desc_valid || ld_desc_ready) && !(decide_valid && decide_taken && !decide_zero && !decide_store);
  assign store_free = (!st_desc_valid || st_desc_ready) && !(decide_valid && decide_taken && !decide_zero && decide_store);
  assign check_take_load = check_valid && !check_zero && !check_word.store && load_free && !load_claimed_ahead;
  assign check_take_store = check_valid && !check_zero && check_word.store && store_free && !store_claimed_ahead;
  assign check_drop_load = check_valid && !check_zero && !check_word.store && !check_take_load;
  assign check_drop_store = check_valid && !check_zero && check_word.store && !check_take_store;

  always_ff @(posedge clk) begin
    decide_thread <= check_thread;
    decide_zero <= check_zero;
    decide_store <= check_word.store;
    decide_taken <= check_zero || check_take_load || check_take_store;
    decide_dependent <= check_word.depends;
  end

  always_ff @(posedge clk) begin
    if (check_take_load) begin
      ld_desc.mem_addr <= check_word.mem_addr;
      ld_desc.buf_offset <= check_word.buf_offset;
      ld_desc.quadrant <= check_word.quadrant;
      ld_desc.store <= 1'b0;
      ld_desc.thread <= check_thread;
      ld_desc.row_len <= check_word.row_len;
      ld_desc.row_count <= check_word.row_count;
      ld_desc.mem_stride <= check_word.mem_stride;
      ld_desc.buf_pitch <= check_word.buf_pitch;
      ld_desc.slot <= check_slot;
    end
    if (check_take_store) begin
      st_desc.mem_addr <= check_word.mem_addr;
      st_desc.buf_offset <= check_word.buf_offset;
      st_desc.quadrant <= check_word.quadrant;
      st_desc.store <= 1'b1;
      st_desc.thread <= check_thread;
      st_desc.row_len <= check_word.row_len;
      st_desc.row_count <= check_word.row_count;
      st_desc.mem_stride <= check_word.mem_stride;
      st_desc.buf_pitch <= check_word.buf_pitch;
      st_desc.slot <= check_slot;
    end
  end

  // Start, or drop and wait for the previous descriptor to complete
  assign decide_go = !decide_dependent || active[decide_thread] == 2'd0;
  assign start = decide_valid && decide_go && decide_taken;
  assign stall = decide_valid && !decide_go;

  always_ff @(posedge clk) begin
    resolved_thread <= decide_thread;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
      ld_desc_valid <= 1'b0;
      st_desc_valid <= 1'b0;
    end else begin
      resolved_valid <= decide_valid;
      if (start && !decide_zero && !decide_store) begin
        ld_desc_valid <= 1'b1;
      end else if (ld_desc_ready) begin
        ld_desc_valid <= 1'b0;
      end
      if (start && !decide_zero && decide_store) begin
        st_desc_valid <= 1'b1;
      end else if (st_desc_ready) begin
        st_desc_valid <= 1'b0;
      end
    end
  end

  // Update each thread
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic       push_here;
    logic       written_here;
    logic       start_here;
    logic       retire;
    logic       head_slot;
    logic [1:0] issued_set;
    logic [1:0] finished_set;

    assign push_here = push_accept && push_desc.thread == 4'(t);
    assign written_here = queue_write && hold_thread == 4'(t);
    assign start_here = start && decide_thread == 4'(t);
    assign head_slot = next_index[t][0] ^ active[t][0];
    assign retire = active[t] != 2'd0 && finished[t][head_slot];

    always_comb begin
      issued_set = '0;
      finished_set = '0;
      if (ld_issued_valid && ld_issued_thread == 4'(t)) begin
        issued_set[ld_issued_slot] = 1'b1;
      end
      if (st_issued_valid && st_issued_thread == 4'(t)) begin
        issued_set[st_issued_slot] = 1'b1;
      end
      if (ld_done_valid && ld_done_thread == 4'(t)) begin
        finished_set[ld_done_slot] = 1'b1;
      end
      if (st_done_valid && st_done_thread == 4'(t)) begin
        finished_set[st_done_slot] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_index[t] <= '0;
        tail_index[t] <= '0;
        pending[t] <= '0;
        active[t] <= '0;
        completed[t] <= '0;
        issued[t] <= '0;
        finished[t] <= '0;
        blocked[t] <= 1'b0;
        in_flight[t] <= 1'b0;
        load_claim[t] <= 1'b0;
        store_claim[t] <= 1'b0;
      end else begin
        if (written_here) begin
          tail_index[t] <= tail_index[t] + 4'd1;
        end
        pending[t] <= pending[t] + {4'd0, push_here} - {4'd0, retire};
        active[t] <= active[t] + {1'b0, start_here} - {1'b0, retire};
        if (retire) begin
          completed[t] <= completed[t] + 8'd1;
        end

        issued[t] <= issued[t] | issued_set;
        finished[t] <= finished[t] | finished_set;
        if (retire) begin
          finished[t][head_slot] <= 1'b0;
        end
        if (start_here) begin
          next_index[t] <= next_index[t] + 4'd1;
          issued[t][next_index[t][0]] <= decide_zero;
          finished[t][next_index[t][0]] <= decide_zero;
        end

        if (start_here) begin
          blocked[t] <= 1'b0;
        end else if (stall && decide_thread == 4'(t)) begin
          blocked[t] <= 1'b1;
        end

        if (start_here) begin
          load_claim[t] <= 1'b0;
          store_claim[t] <= 1'b0;
        end else if (check_thread == 4'(t)) begin
          load_claim[t] <= load_claim[t] || check_drop_load;
          store_claim[t] <= store_claim[t] || check_drop_store;
        end

        if (pick && grant[t]) begin
          in_flight[t] <= 1'b1;
        end else if (resolved_valid && resolved_thread == 4'(t)) begin
          in_flight[t] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        last_store[t] <= decide_store;
      end
    end
  end

  // Report one thread
  assign status_value = {pending[status_thread], completed[status_thread]};

endmodule
