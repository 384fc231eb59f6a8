// Prefetch request queue

module pf_queue #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][41:0] lane_vline,
  input  logic                   pop,
  output logic                   lookup_valid,
  output logic [5:0]             lookup_set,
  output logic                   head_valid,
  output logic [41:0]            head_vline,
  output logic                   queue_overflow,
  output logic [1:0]             ev_queue_ovfl
);

  localparam int DEPTH = 16;

  logic [41:0]      entry [DEPTH];
  logic [4:0]       occupancy;
  logic [3:0]       write_pointer;
  logic [DEPTH-1:0] read_select;

  logic [1:0]       lane_offset [LANES];
  logic [LANES-1:0] lane_accept;
  logic [3:0]       lane_target [LANES];
  logic [1:0]       accepted;
  logic [1:0]       dropped;
  logic [DEPTH-1:0] entry_write;
  logic [41:0]      entry_data [DEPTH];
  logic [DEPTH-1:0] following_select;
  logic [DEPTH-1:0] next_select;
  logic [41:0]      current_vline;
  logic [41:0]      following_vline;
  logic [41:0]      next_vline;

  // Place valid lanes in order behind the tail while entries are free
  always_comb begin
    accepted = 2'd0;
    dropped = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] = accepted + dropped;
      lane_accept[lane] = lane_valid[lane] && ({3'b000, lane_offset[lane]} + occupancy < 5'(DEPTH));
      lane_target[lane] = write_pointer + {2'b00, lane_offset[lane]};
      accepted = accepted + {1'b0, lane_accept[lane]};
      dropped = dropped + {1'b0, lane_valid[lane] && !lane_accept[lane]};
    end
  end

  // Steer each lane to its entry
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_write[index] = 1'b0;
      entry_data[index] = lane_vline[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_accept[lane] && lane_target[lane] == 4'(index)) begin
          entry_write[index] = 1'b1;
          entry_data[index] = lane_vline[lane];
        end
      end
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (entry_write[index]) begin
        entry[index] <= entry_data[index];
      end
    end
  end

  // Advance the tail and the occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      occupancy <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, accepted};
      occupancy <= occupancy + {3'b000, accepted} - {4'b0000, pop};
    end
  end

  // Step the one-hot head select on a pop
  assign following_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign next_select = pop ? following_select : read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
    end else begin
      read_select <= next_select;
    end
  end

  // Read the head entry and the entry behind it
  always_comb begin
    current_vline = '0;
    following_vline = '0;
    for (int index = 0; index < DEPTH; index++) begin
      current_vline = current_vline | (entry[index] & {42{read_select[index]}});
      following_vline = following_vline | (entry[index] & {42{following_select[index]}});
    end
  end

  // Look up only entries written at an earlier edge. The pop arrives late, so
  // it only chooses between two entries that are ready.
  assign lookup_valid = pop ? (occupancy > 5'd1) : (occupancy != 5'd0);
  assign next_vline = pop ? following_vline : current_vline;
  assign lookup_set = next_vline[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_vline <= next_vline;
  end

  // Report drops
  assign queue_overflow = dropped != 2'd0;
  assign ev_queue_ovfl = dropped;

  // Check the pointers
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 5'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(read_select));

endmodule
