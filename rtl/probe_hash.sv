// ============================================================================
// probe_hash.sv -- H3 filter and index hashes of a pair key
// ============================================================================
module probe_hash
  import hrs_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [2:0][11:0] filter_hash,
  output logic [7:0]       index_hash
);

  logic [2:0][11:0][KEY_W-1:0] filter_mask;
  logic [7:0][KEY_W-1:0]       index_mask;

  // constant columns of the H3 tables
  always_comb begin
    for (int i = 0; i < KEY_W; i++) begin
      for (int b = 0; b < 12; b++) begin
        filter_mask[0][b][i] = FILTER_HASH0[i][b];
        filter_mask[1][b][i] = FILTER_HASH1[i][b];
        filter_mask[2][b][i] = FILTER_HASH2[i][b];
      end
      for (int b = 0; b < 8; b++) begin
        index_mask[b][i] = INDEX_HASH[i][b];
      end
    end
  end

  // one balanced XOR tree per hash bit
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      filter_hash[0][b] = ^(key & filter_mask[0][b]);
      filter_hash[1][b] = ^(key & filter_mask[1][b]);
      filter_hash[2][b] = ^(key & filter_mask[2][b]);
    end
    for (int b = 0; b < 8; b++) begin
      index_hash[b] = ^(key & index_mask[b]);
    end
  end

endmodule
