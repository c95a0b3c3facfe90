// Directory pseudo-LRU update
module bank_plru_update (
  input  logic [6:0] bits,
  input  logic [2:0] access_way,
  output logic [6:0] bits_next
);

  // Point every node on the path away from the accessed way
  always_comb begin
    bits_next = bits;
    bits_next[0] = !access_way[2];
    if (access_way[2]) begin
      bits_next[2] = !access_way[1];
    end else begin
      bits_next[1] = !access_way[1];
    end
    case (access_way[2:1])
      2'd0: bits_next[3] = !access_way[0];
      2'd1: bits_next[4] = !access_way[0];
      2'd2: bits_next[5] = !access_way[0];
      default: bits_next[6] = !access_way[0];
    endcase
  end

endmodule
