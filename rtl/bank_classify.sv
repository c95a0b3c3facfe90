// Directory entry classification
module bank_classify
  import fisher_pkg::*;
(
  input  state_t state,
  input  logic busy,
  input  logic [CORE_BITS-1:0] owner,
  input  logic format,
  input  logic [SHARER_BITS-1:0] sharers,
  input  logic [CORE_BITS-1:0] requester,
  output logic idle,
  output logic shared,
  output logic exclusive,
  output logic owned_by_requester,
  output logic others,
  output logic others_forward,
  output logic last_holder
);

  logic [15:0] vector;
  logic [15:0] requester_bit;
  logic [15:0] owner_bit;
  logic [15:0] remaining;

  // Locate requester and owner in the exact vector
  assign vector = sharers[15:0];
  assign requester_bit = sharers[17:16] == requester[5:4] ? 16'd1 << requester[3:0] : 16'd0;
  assign owner_bit = sharers[17:16] == owner[5:4] ? 16'd1 << owner[3:0] : 16'd0;
  assign remaining = vector & ~requester_bit;

  // Classify
  // A set cluster bit always names cores beyond the requester and the owner, so
  // cluster format has others whenever any bit is set.
  assign idle = !busy;
  assign shared = state == ST_S;
  assign exclusive = state == ST_EM;
  assign owned_by_requester = owner == requester && (state == ST_EM || state == ST_O);
  assign others = format ? |vector : |remaining;
  assign others_forward = format ? |vector : |(remaining & ~owner_bit);
  assign last_holder = !format && remaining == 16'd0;

endmodule
