// Read scheduler. Sixteen slots hold the planned reads. Every slot keeps a
// registered row-hit bit, and a pairwise same-bank and same-row matrix
// written at insertion lets a pick update those bits without comparing
// addresses, so the pick is an age-matrix select over registered bits.
// The picked slot is registered and launched on the read address port the
// next cycle that the port may take it, after any descriptor burst, and
// only while few enough data beats are outstanding at the controller.
module read_scheduler
  import readout_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pass control
  input  logic                 pass_clear,
  input  logic                 strict_age,

  // Planned reads
  input  logic                 read_valid,
  input  logic [ADDR_W-6:0]    read_line,
  input  logic [3:0]           read_lines_m1,
  input  logic [3:0]           read_id,

  // Data beats arriving at the slice's input flops
  input  logic                 data_beat,

  // Descriptor bursts
  input  logic                 desc_req_valid,
  input  logic [ADDR_W-1:0]    desc_req_addr,
  input  logic [4:0]           desc_req_len,
  output logic                 desc_req_taken,

  // Read address port
  input  logic                 ar_may_send,
  output logic                 mem_arvalid,
  output logic [ADDR_W-1:0]    mem_araddr,
  output logic [ID_W-1:0]      mem_arid,
  output logic [4:0]           mem_arlen,

  output logic                 queue_empty,
  output logic                 sts_bypass
);

  localparam int SLOTS       = READ_SLOTS;
  localparam int PAIRS       = SLOTS * (SLOTS - 1) / 2;
  localparam int LINE_ADDR_W = ADDR_W - 5;
  localparam int BANK_POS    = BANK_LSB - 5;
  localparam int ROW_POS     = ROW_LSB - 5;
  localparam int BANKS       = 1 << BANK_W;

  // The controller may return the reads that it holds in any order, and
  // the return buffer drains in order, so every read held there can delay
  // the oldest. We keep at most 128 data beats (four 512 B reads)
  // outstanding, which still keeps the channel busy through about 90
  // cycles of controller latency. A read is launched only while there is
  // room left for the longest burst.
  localparam int OUTSTANDING_BEATS = 4 * 2 * MAX_BURST_LINES;
  localparam int LAUNCH_LIMIT      = OUTSTANDING_BEATS - 2 * MAX_BURST_LINES;
  localparam int OUTSTANDING_W     = $clog2(OUTSTANDING_BEATS + 1);

  // Place of the pair (i, j), i < j, in the upper triangle
  function automatic int pair(input int i, input int j);
    return i * SLOTS - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Slot state
  logic [SLOTS-1:0]       busy_q;
  logic [SLOTS-1:0]       queued_q;
  logic [SLOTS-1:0]       row_hit_q;
  logic [PAIRS-1:0]       older_q;
  logic [PAIRS-1:0]       same_bank_q;
  logic [PAIRS-1:0]       same_row_q;
  logic [LINE_ADDR_W-1:0] line_q     [SLOTS];
  logic [3:0]             lines_m1_q [SLOTS];
  logic [3:0]             id_q       [SLOTS];

  logic [SLOTS-1:0] grant_q;
  logic             grant_valid_q;
  logic             launch_room_q;
  logic             force_oldest_q;
  logic             bypass_q;

  // Open row of each bank
  logic [BANKS-1:0] open_valid_q;
  logic [ROW_W-1:0] open_row_q [BANKS];

  // Symmetric views of the matrices
  logic [SLOTS-1:0] older     [SLOTS];
  logic [SLOTS-1:0] same_bank [SLOTS];
  logic [SLOTS-1:0] same_row  [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          older[i][j]     = older_q[pair(i, j)];
          same_bank[i][j] = same_bank_q[pair(i, j)];
          same_row[i][j]  = same_row_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j]     = !older_q[pair(j, i)];
          same_bank[i][j] = same_bank_q[pair(j, i)];
          same_row[i][j]  = same_row_q[pair(j, i)];
        end else begin
          older[i][j]     = 1'b1;
          same_bank[i][j] = 1'b0;
          same_row[i][j]  = 1'b0;
        end
      end
    end
  end

  // Oldest read, and oldest read with its row open
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] oldest_hit;
  logic             any_hit;

  assign hit     = queued_q & row_hit_q;
  assign any_hit = |hit;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i]     = queued_q[i] && (&(~queued_q | older[i]));
      oldest_hit[i] = hit[i] && (&(~hit | older[i]));
    end
  end

  // Pick
  logic             launch_desc;
  logic             launch_read;
  logic             pick;
  logic             use_hit;
  logic [SLOTS-1:0] grant;

  assign launch_desc = ar_may_send && desc_req_valid;
  assign launch_read = ar_may_send && !desc_req_valid && grant_valid_q && launch_room_q;
  assign pick        = (!grant_valid_q || launch_read) && (queued_q != '0);
  assign use_hit     = any_hit && !force_oldest_q;
  assign grant       = pick ? (use_hit ? oldest_hit : oldest) : '0;

  assign desc_req_taken = launch_desc;

  // Row-hit bits of the waiting reads after this pick
  logic [SLOTS-1:0] pick_same_bank;
  logic [SLOTS-1:0] pick_same_row;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick_same_bank[i] = |(grant & same_bank[i]);
      pick_same_row[i]  = |(grant & same_row[i]);
    end
  end

  // Insertion, first cycle: pick a free slot, write the payload there and
  // register the compares against every slot and the open-row table.
  // The planner leaves at least two cycles between reads, so the second
  // cycle of one insertion never meets the first cycle of the next.
  logic [SLOTS-1:0]  free_onehot;
  logic [BANK_W-1:0] new_bank;
  logic [ROW_W-1:0]  new_row;
  logic [SLOTS-1:0]  new_same_bank;
  logic [SLOTS-1:0]  new_same_row;
  logic              table_hit;
  logic              base_hit;

  logic             ins_valid_q;
  logic [SLOTS-1:0] ins_slot_q;
  logic [SLOTS-1:0] ins_same_bank_q;
  logic [SLOTS-1:0] ins_same_row_q;
  logic             ins_base_hit_q;
  logic [SLOTS-1:0] ins_slot;

  assign ins_slot = ins_valid_q ? ins_slot_q : '0;

  assign new_bank = read_line[BANK_POS +: BANK_W];
  assign new_row  = read_line[ROW_POS +: ROW_W];

  always_comb begin
    free_onehot = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (!busy_q[i] && !ins_slot[i])
        free_onehot = SLOTS'(1) << i;
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      new_same_bank[j] = (line_q[j][BANK_POS +: BANK_W] == new_bank);
      new_same_row[j]  = new_same_bank[j] && (line_q[j][ROW_POS +: ROW_W] == new_row);
    end
  end

  assign table_hit = open_valid_q[new_bank] && (open_row_q[new_bank] == new_row);

  // A read that is picked but not launched is not in the table yet
  assign base_hit = (grant_valid_q && |(grant_q & new_same_bank))
                  ? |(grant_q & new_same_row) : table_hit;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      ins_valid_q <= 1'b0;
    else
      ins_valid_q <= read_valid && !pass_clear;
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      ins_slot_q      <= free_onehot;
      ins_same_bank_q <= new_same_bank;
      ins_same_row_q  <= new_same_row;
      ins_base_hit_q  <= base_hit;
    end
  end

  // Insertion, second cycle: the newest pick overrides the registered hit
  logic new_row_hit;

  always_comb begin
    if (|(grant & ins_same_bank_q))
      new_row_hit = |(grant & ins_same_row_q);
    else if (grant_valid_q && |(grant_q & ins_same_bank_q))
      new_row_hit = |(grant_q & ins_same_row_q);
    else
      new_row_hit = ins_base_hit_q;
  end

  // Slot state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_q        <= '0;
      queued_q      <= '0;
      grant_valid_q <= 1'b0;
      bypass_q      <= 1'b0;
    end else begin
      bypass_q <= pick && use_hit && !(|(oldest & hit)) && !pass_clear;
      if (pass_clear) begin
        busy_q        <= '0;
        queued_q      <= '0;
        grant_valid_q <= 1'b0;
      end else begin
        busy_q        <= (busy_q & ~(launch_read ? grant_q : '0)) | ins_slot;
        queued_q      <= (queued_q & ~grant) | ins_slot;
        grant_valid_q <= pick || (grant_valid_q && !launch_read);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick)
      grant_q <= grant;
    force_oldest_q <= strict_age;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (ins_slot[i])
        row_hit_q[i] <= new_row_hit;
      else if (pick_same_bank[i])
        row_hit_q[i] <= pick_same_row[i];
    end
  end

  // Matrices: the new read is younger than every other
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (ins_slot[i]) begin
          older_q[pair(i, j)]     <= 1'b0;
          same_bank_q[pair(i, j)] <= ins_same_bank_q[j];
          same_row_q[pair(i, j)]  <= ins_same_row_q[j];
        end else if (ins_slot[j]) begin
          older_q[pair(i, j)]     <= 1'b1;
          same_bank_q[pair(i, j)] <= ins_same_bank_q[i];
          same_row_q[pair(i, j)]  <= ins_same_row_q[i];
        end
      end
    end
  end

  // Slot payload, written once per read
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (read_valid && free_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [LINE_ADDR_W-1:0] line;
    logic [3:0]             lines_m1;
    logic [3:0]             id;

    always_ff @(posedge slot_clk) begin
      line     <= read_line;
      lines_m1 <= read_lines_m1;
      id       <= read_id;
    end

    assign line_q[i]     = line;
    assign lines_m1_q[i] = lines_m1;
    assign id_q[i]       = id;
  end

  // Granted payload
  logic [LINE_ADDR_W-1:0] grant_line;
  logic [3:0]             grant_lines_m1;
  logic [3:0]             grant_id;

  always_comb begin
    grant_line     = '0;
    grant_lines_m1 = '0;
    grant_id       = '0;
    for (int i = 0; i < SLOTS; i++) begin
      grant_line     = grant_line     | ({LINE_ADDR_W{grant_q[i]}} & line_q[i]);
      grant_lines_m1 = grant_lines_m1 | ({4{grant_q[i]}} & lines_m1_q[i]);
      grant_id       = grant_id       | ({4{grant_q[i]}} & id_q[i]);
    end
  end

  // Data beats outstanding at the controller
  logic [5:0]               grant_beats;
  logic [OUTSTANDING_W-1:0] outstanding_q;
  logic [OUTSTANDING_W-1:0] outstanding_next;

  assign grant_beats      = {{1'b0, grant_lines_m1} + 5'd1, 1'b0};
  assign outstanding_next = outstanding_q
                          + (launch_read ? OUTSTANDING_W'(grant_beats) : '0)
                          - OUTSTANDING_W'(data_beat);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      launch_room_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      launch_room_q <= (outstanding_next <= OUTSTANDING_W'(LAUNCH_LIMIT));
    end
  end

  // Open rows follow the launched reads
  logic [BANK_W-1:0] grant_bank;

  assign grant_bank = grant_line[BANK_POS +: BANK_W];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open_valid_q <= '0;
    end else if (pass_clear) begin
      open_valid_q <= '0;
    end else if (launch_read) begin
      open_valid_q[grant_bank] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch_read)
      open_row_q[grant_bank] <= grant_line[ROW_POS +: ROW_W];
  end

  // Read address port
  logic              arvalid_q;
  logic [ADDR_W-1:0] araddr_q;
  logic [ID_W-1:0]   arid_q;
  logic [4:0]        arlen_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      arvalid_q <= 1'b0;
    else
      arvalid_q <= launch_desc || launch_read;
  end

  always_ff @(posedge core_clk) begin
    if (launch_desc) begin
      araddr_q <= desc_req_addr;
      arid_q   <= DESC_ID;
      arlen_q  <= desc_req_len;
    end else if (launch_read) begin
      araddr_q <= {grant_line, 5'd0};
      arid_q   <= {1'b0, grant_id};
      arlen_q  <= {grant_lines_m1, 1'b1};
    end
  end

  assign mem_arvalid = arvalid_q;
  assign mem_araddr  = araddr_q;
  assign mem_arid    = arid_q;
  assign mem_arlen   = arlen_q;

  assign queue_empty = (busy_q == '0) && !grant_valid_q && !ins_valid_q;
  assign sts_bypass  = bypass_q;

endmodule
