module tm_free_map #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            alloc_en,
  input  logic [1:0]      alloc_bank,

  input  logic            free_en,
  input  logic [9:0]      free_cell,

  output logic [3:0][9:0] fresh_cell,
  output logic [3:0]      fresh_ok
);

  // rows 0 to 127 hold candidate A of the reset pairs, rows 128 and up candidate B
  function automatic logic reserved_at_reset(int bank, int row);
    logic hit;
    hit = 1'b0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (c % 4 == bank && row == c / 4) begin
        hit = 1'b1;
      end
      if ((c + 2) % 4 == bank && row == 128 + c / 4) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [7:0] first_row_at_reset(int bank);
    logic [7:0] row;
    row = '0;
    for (int r = 255; r >= 0; r--) begin
      if (!reserved_at_reset(bank, r)) begin
        row = 8'(r);
      end
    end
    return row;
  endfunction

  function automatic logic [255:0] map_at_reset(int bank);
    logic [255:0] map;
    logic [7:0]   ready;
    ready = first_row_at_reset(bank);
    for (int r = 0; r < 256; r++) begin
      map[r] = !reserved_at_reset(bank, r) && 8'(r) != ready;
    end
    return map;
  endfunction

  function automatic logic [8:0] count_at_reset(int bank);
    logic [8:0] count;
    count = '0;
    for (int r = 0; r < 256; r++) begin
      if (!reserved_at_reset(bank, r)) begin
        count = count + 9'd1;
      end
    end
    return count;
  endfunction

  logic [3:0][255:0] map;
  logic [3:0][7:0]   ready_row;
  logic [3:0]        ready_valid;
  logic [3:0][8:0]   free_count;

  logic [3:0][255:0] lowest;
  logic [3:0]        map_any;
  logic [3:0][7:0]   map_first;

  logic [3:0]        take;
  logic [3:0]        put;
  logic [3:0]        load;
  logic [3:0][255:0] map_clear;
  logic [3:0][255:0] map_set;

  logic [3:0][3:0]   beats;
  logic [3:0][1:0]   fresh_bank;

  // lowest free row of each map, as a one-hot word and as a row number
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lowest[b] = map[b] & (~map[b] + 256'd1);
      map_any[b] = |map[b];
      map_first[b] = '0;
      for (int r = 0; r < 256; r++) begin
        map_first[b] = map_first[b] | (8'(r) & {8{lowest[b][r]}});
      end
    end
  end

  // ready row: refilled from the map, or straight from a freed cell when the map is empty
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take[b] = alloc_en && alloc_bank == 2'(b);
      put[b] = free_en && free_cell[9:8] == 2'(b);
      load[b] = take[b] || !ready_valid[b];
      map_clear[b] = lowest[b] & {256{load[b]}};
      for (int r = 0; r < 256; r++) begin
        map_set[b][r] = put[b] && (map_any[b] || !load[b]) && free_cell[7:0] == 8'(r);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map[b] <= map_at_reset(b);
        ready_row[b] <= first_row_at_reset(b);
        ready_valid[b] <= 1'b1;
        free_count[b] <= count_at_reset(b);
      end else begin
        map[b] <= (map[b] & ~map_clear[b]) | map_set[b];
        if (load[b] && map_any[b]) begin
          ready_row[b] <= map_first[b];
        end else if (load[b] && put[b]) begin
          ready_row[b] <= free_cell[7:0];
        end
        if (load[b]) begin
          ready_valid[b] <= map_any[b] || put[b];
        end
        free_count[b] <= free_count[b] + 9'(put[b]) - 9'(take[b]);
      end
    end
  end

  // beats[i][j]: bank i has more free cells than bank j, the lower bank winning a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          beats[i][j] = free_count[i] >= free_count[j];
        end else begin
          beats[i][j] = free_count[i] > free_count[j];
        end
      end
    end
  end

  // fresh bank for each kept bank, ready before the late candidate choice
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fresh_bank[k] = '0;
      for (int i = 0; i < 4; i++) begin
        logic wins;
        wins = i != k;
        for (int j = 0; j < 4; j++) begin
          if (j != i && j != k) begin
            wins = wins && beats[i][j];
          end
        end
        if (wins) begin
          fresh_bank[k] = 2'(i);
        end
      end
      fresh_ok[k] = ready_valid[fresh_bank[k]];
      fresh_cell[k] = {fresh_bank[k], ready_row[fresh_bank[k]]};
    end
  end

endmodule
