// Storm victim selector

module victim_selector (
  input  logic              clk,
  input  logic              rst_n,

  // Candidate conditions, queues indexed by 8 x port + priority
  input  logic [63:0]       storm,
  input  logic [63:0]       drain_mask,
  input  logic [7:0]        port_busy,
  input  logic              reclaim_enable,

  // History bank read port and written slots
  output logic              read_enable,
  output logic [6:0]        read_address,
  input  logic [63:0]       read_data,
  input  logic [63:0][2:0]  slot_ptr,
  input  logic [63:0]       slot_full,

  // Chosen queue
  output logic              victim_valid,
  output logic [5:0]        victim_queue
);

  logic [63:0] candidates;
  logic [63:0] scan_set;
  logic        restart;

  logic [63:0] remaining;
  logic [63:0] remaining_next;
  logic        scan_active;
  logic        phase;
  logic [5:0]  current;
  logic [5:0]  lowest_candidate;
  logic [5:0]  lowest_remaining;
  logic [3:0]  lanes_written;

  logic        issue_valid;
  logic        issue_half;
  logic        issue_last;
  logic [5:0]  issue_queue;
  logic [3:0]  issue_lanes;

  logic        data_valid;
  logic        data_half;
  logic        data_last;
  logic [5:0]  data_queue;
  logic [3:0]  data_lanes;
  logic [17:0] lane_sum;

  logic        sum_valid;
  logic        sum_half;
  logic        sum_last;
  logic [5:0]  sum_queue;
  logic [17:0] half_sum;
  logic [17:0] first_sum;

  logic        total_valid;
  logic        total_last;
  logic [5:0]  total_queue;
  logic [18:0] total;

  logic        best_valid;
  logic [18:0] best_sum;
  logic [5:0]  best_queue;
  logic        take_total;
  logic [5:0]  winner;

  // Register the candidate set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates <= '0;
    end else begin
      for (int q = 0; q < 64; q++) begin
        candidates[q] <= storm[q] & ~drain_mask[q] & ~port_busy[q / 8] & reclaim_enable;
      end
    end
  end

  // Start over whenever the set changes
  assign restart = candidates != scan_set;

  always_comb begin
    lowest_candidate = '0;
    for (int q = 63; q >= 0; q--) begin
      if (candidates[q]) begin
        lowest_candidate = 6'(q);
      end
    end
  end

  always_comb begin
    remaining_next = remaining;
    remaining_next[current] = 1'b0;
    lowest_remaining = '0;
    for (int q = 63; q >= 0; q--) begin
      if (remaining_next[q]) begin
        lowest_remaining = 6'(q);
      end
    end
  end

  // Walk the candidates, two history words each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_set <= '0;
      remaining <= '0;
      scan_active <= 1'b0;
      phase <= 1'b0;
      current <= '0;
    end else if (restart) begin
      scan_set <= candidates;
      remaining <= candidates;
      scan_active <= |candidates;
      phase <= 1'b0;
      current <= lowest_candidate;
    end else if (scan_active) begin
      phase <= ~phase;
      if (phase) begin
        remaining <= remaining_next;
        scan_active <= |remaining_next;
        current <= lowest_remaining;
      end
    end
  end

  // Count only the slots written since reset
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lanes_written[i] = slot_full[current] | ({phase, 2'(i)} < slot_ptr[current]);
    end
  end

  // Issue the read with its slot snapshot
  // The snapshot must be taken at the same edge as the read address so that
  // a history write to the same word is either seen in both or in neither.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= scan_active & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_active) begin
      issue_half <= phase;
      issue_last <= phase & ~|remaining_next;
      issue_queue <= current;
      issue_lanes <= lanes_written;
    end
  end

  assign read_enable = issue_valid;
  assign read_address = {issue_queue, issue_half};

  // Follow the read to its data
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_half <= issue_half;
    data_last <= issue_last;
    data_queue <= issue_queue;
    data_lanes <= issue_lanes;
  end

  // Add the written lanes of the word
  always_comb begin
    lane_sum = '0;
    for (int i = 0; i < 4; i++) begin
      if (data_lanes[i]) begin
        lane_sum = lane_sum + 18'(read_data[16*i +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_half <= data_half;
    sum_last <= data_last;
    sum_queue <= data_queue;
    half_sum <= lane_sum;
  end

  // Join the two halves of the queue
  always_ff @(posedge clk) begin
    if (sum_valid && !sum_half) begin
      first_sum <= half_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid & sum_half;
    end
  end

  always_ff @(posedge clk) begin
    total_last <= sum_last;
    total_queue <= sum_queue;
    total <= 19'(first_sum) + 19'(half_sum);
  end

  // Keep the largest sum, the earlier queue on a tie
  assign take_total = !best_valid || total > best_sum;
  assign winner = take_total ? total_queue : best_queue;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      best_valid <= 1'b0;
    end else if (total_valid) begin
      best_valid <= ~total_last;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid && take_total) begin
      best_sum <= total;
      best_queue <= total_queue;
    end
  end

  // Offer the winner at the end of the walk
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= total_valid & total_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_queue <= '0;
    end else if (total_valid && total_last) begin
      victim_queue <= winner;
    end
  end

endmodule
