// Directory recall victim choice
module bank_victim #(
  parameter int WAYS = 8
) (
  input  logic [6:0] bits,
  input  logic [WAYS-1:0] eligible,
  output logic [WAYS-1:0] victim_way
);

  logic [2:0] plru_index;
  logic [WAYS-1:0] plru_way;
  logic [WAYS-1:0] spare_way;

  // Walk the tree toward the least recently used side
  always_comb begin
    plru_index[2] = bits[0];
    plru_index[1] = bits[0] ? bits[2] : bits[1];
    case ({plru_index[2], plru_index[1]})
      2'd0: plru_index[0] = bits[3];
      2'd1: plru_index[0] = bits[4];
      2'd2: plru_index[0] = bits[5];
      default: plru_index[0] = bits[6];
    endcase
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    assign plru_way[way] = plru_index == 3'(way);
  end

  // Fall back to the lowest eligible way
  always_comb begin
    spare_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (eligible[way]) begin
        spare_way = '0;
        spare_way[way] = 1'b1;
      end
    end
  end

  // Take the pseudo-LRU way unless it is busy, uncorrectable or absent
  assign victim_way = |(plru_way & eligible) ? plru_way : spare_way;

endmodule
