// Transaction tracker
module txn_tracker
  import mdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] tags_in_flight,
  output logic         tag_valid,
  output logic [6:0]   tag,

  input  logic         alloc_valid,
  input  logic [6:0]   alloc_tag,
  input  entry_t       alloc_entry,

  input  logic         ld_issued_valid,
  input  logic [3:0]   ld_issued_thread,
  input  logic         ld_issued_slot,

  input  logic         lookup_en,
  input  logic [6:0]   lookup_tag,
  output entry_t       lookup_entry,

  input  logic         retire_valid,
  input  logic [3:0]   retire_thread,
  input  logic         retire_slot,

  output logic         ld_done_valid,
  output logic [3:0]   ld_done_thread,
  output logic         ld_done_slot,

  input  logic         scan_en,
  input  logic         bist_sel,
  input  logic         bist_wr_en,
  input  logic [6:0]   bist_wr_addr,
  input  logic [63:0]  bist_wr_data,
  input  logic [63:0]  bist_wr_mask,
  input  logic         bist_rd_en,
  input  logic [6:0]   bist_rd_addr,
  output logic [63:0]  bist_rd_data
);

  localparam int SLOTS = 2 * THREADS;

  logic [63:0] read_word;

  // Store one entry per tag
  sram_2p_128x64 u_entries (
    .wr_clk       (clk),
    .wr_en        (alloc_valid),
    .wr_addr      (alloc_tag),
    .wr_data      (alloc_entry),
    .wr_mask      ({64{1'b1}}),
    .rd_clk       (clk),
    .rd_en        (lookup_en),
    .rd_addr      (lookup_tag),
    .rd_data      (read_word),
    .scan_en      (scan_en),
    .bist_sel     (bist_sel),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  assign lookup_entry = read_word;
  assign bist_rd_data = read_word;

  // Tag pool. The offered tag and a spare are both held in flops. The
  // search for the next spare excludes both, because neither is in flight
  // yet when the search runs.
  function automatic logic [7:0] first_free(input logic [127:0] free);
    logic [15:0] group_any;
    logic [2:0]  group_index [16];
    logic [3:0]  group;
    logic        found;
    group_any = '0;
    group     = '0;
    found     = 1'b0;
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |free[8*g +: 8];
      group_index[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (free[8*g + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
        found = 1'b1;
      end
    end
    return {found, group, group_index[group]};
  endfunction

  logic         spare_valid;
  logic [6:0]   spare;
  logic [127:0] candidates;
  logic [7:0]   search;
  logic         refill;

  always_comb begin
    candidates = ~tags_in_flight;
    if (tag_valid) begin
      candidates[tag] = 1'b0;
    end
    if (spare_valid) begin
      candidates[spare] = 1'b0;
    end
  end

  assign search = first_free(candidates);
  assign refill = alloc_valid || !tag_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (refill) begin
        tag_valid <= spare_valid;
      end
      if (refill || !spare_valid) begin
        spare_valid <= search[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      tag <= spare;
    end
    if (refill || !spare_valid) begin
      spare <= search[6:0];
    end
  end

  // Register the accepted read for counting
  logic       count_up;
  logic [4:0] count_up_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_up <= 1'b0;
    end else begin
      count_up <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_up_slot <= {alloc_entry.thread, alloc_entry.slot};
  end

  // Delay the retire to the SRAM write edge
  logic [3:0] retire_delay;
  logic [4:0] retire_slot_delay [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_delay <= '0;
    end else begin
      retire_delay <= {retire_delay[2:0], retire_valid};
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_delay[0] <= {retire_thread, retire_slot};
    retire_slot_delay[1] <= retire_slot_delay[0];
    retire_slot_delay[2] <= retire_slot_delay[1];
    retire_slot_delay[3] <= retire_slot_delay[2];
  end

  // Count outstanding beats per thread and slot
  logic [7:0]       beats [SLOTS];
  logic [SLOTS-1:0] issued;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] done_pick;
  logic [4:0]       done_index;
  logic             done_any;
  logic [4:0]       issued_index;

  assign issued_index = {ld_issued_thread, ld_issued_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        beats[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        beats[i] <= beats[i]
                  + 8'(count_up && count_up_slot == 5'(i))
                  - 8'(retire_delay[3] && retire_slot_delay[3] == 5'(i));
      end
    end
  end

  // Pick one finished load per cycle
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      finished[i] = issued[i] && beats[i] == '0;
    end
    done_any   = |finished;
    done_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (finished[i]) begin
        done_index = 5'(i);
      end
    end
    done_pick = '0;
    done_pick[done_index] = done_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (ld_issued_valid && issued_index == 5'(i)) begin
          issued[i] <= 1'b1;
        end else if (done_pick[i]) begin
          issued[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_done_valid <= 1'b0;
    end else begin
      ld_done_valid <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    ld_done_thread <= done_index[4:1];
    ld_done_slot   <= done_index[0];
  end

endmodule
