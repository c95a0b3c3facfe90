// Directory bank update decision
module bank_update
  import fisher_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  kind_t kind,
  input  opcode_t opcode,
  input  logic [CORE_BITS-1:0] requester,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [2:0] maintenance_way,
  input  entry_t [WAYS-1:0] entries,
  input  logic [WAYS-1:0] bypass_way,
  input  entry_t bypass_entry,
  input  logic [WAYS-1:0] match,
  input  logic [WAYS-1:0] free,
  input  logic [WAYS-1:0] eligible,
  input  logic [WAYS-1:0] uncorrectable,
  input  logic [WAYS-1:0] way_busy,
  input  logic [WAYS-1:0] way_shared,
  input  logic [WAYS-1:0] way_exclusive,
  input  logic [WAYS-1:0] way_owned_by_requester,
  input  logic [WAYS-1:0] way_others,
  input  logic [WAYS-1:0] way_others_forward,
  input  logic [WAYS-1:0] way_last_holder,
  input  logic [WAYS-1:0] victim_way,
  output logic write,
  output logic [WAYS-1:0] select_way,
  output logic [2:0] select_index,
  output entry_t new_entry,
  output logic lru_touch,
  output action_t action,
  output logic [CORE_BITS-1:0] old_owner,
  output logic old_format,
  output logic [SHARER_BITS-1:0] old_sharers
);

  // Decode requester and maintenance way
  logic [15:0] requester_onehot;
  logic [WAYS-1:0] maintenance_select;

  assign requester_onehot = 16'd1 << requester[3:0];

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    assign maintenance_select[way] = maintenance_way == 3'(way);
  end

  // Take the hit way as it is and pick the lowest free way
  // A tag is allocated only on a miss, so at most one way matches.
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] free_way;

  assign hit_way = match;

  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free[way]) begin
        free_way = '0;
        free_way[way] = 1'b1;
      end
    end
  end

  // Summarize the set and the hit way
  logic hit;
  logic any_free;
  logic any_eligible;
  logic any_uncorrectable;
  logic hit_busy;
  logic hit_shared;
  logic hit_exclusive;
  logic hit_owned_by_requester;
  logic hit_others;
  logic hit_others_forward;
  logic hit_last_holder;

  assign hit = |match;
  assign any_free = |free;
  assign any_eligible = |eligible;
  assign any_uncorrectable = |uncorrectable;
  assign hit_busy = |(hit_way & way_busy);
  assign hit_shared = |(hit_way & way_shared);
  assign hit_exclusive = |(hit_way & way_exclusive);
  assign hit_owned_by_requester = |(hit_way & way_owned_by_requester);
  assign hit_others = |(hit_way & way_others);
  assign hit_others_forward = |(hit_way & way_others_forward);
  assign hit_last_holder = |(hit_way & way_last_holder);

  // Read the hit and victim entries
  // The written entry replaces a stored one after the way mux, which keeps the bypass
  // select off the wide data fan-out.
  entry_t hit_stored;
  entry_t victim_stored;
  entry_t hit_entry;
  entry_t victim_entry;

  always_comb begin
    hit_stored = '0;
    victim_stored = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_stored = hit_stored | (entries[way] & {$bits(entry_t){hit_way[way]}});
      victim_stored = victim_stored | (entries[way] & {$bits(entry_t){victim_way[way]}});
    end
  end

  assign hit_entry = |(hit_way & bypass_way) ? bypass_entry : hit_stored;
  assign victim_entry = |(victim_way & bypass_way) ? bypass_entry : victim_stored;

  // Add the requester, converting to clusters from outside the quadrant
  logic [1:0] quadrant;
  logic [15:0] vector;
  logic [15:0] folded;
  logic [15:0] converted;
  logic [15:0] requester_cluster;
  logic [SHARER_BITS-1:0] added_sharers;
  logic added_format;

  assign quadrant = hit_entry.sharers[17:16];
  assign vector = hit_entry.sharers[15:0];
  assign folded = {12'd0, |vector[15:12], |vector[11:8], |vector[7:4], |vector[3:0]};
  assign converted = folded << {quadrant, 2'b00};
  assign requester_cluster = 16'd1 << requester[5:2];

  always_comb begin
    if (hit_entry.format) begin
      added_sharers = {2'b00, vector | requester_cluster};
      added_format = 1'b1;
    end else if (quadrant == requester[5:4]) begin
      added_sharers = {quadrant, vector | requester_onehot};
      added_format = 1'b0;
    end else begin
      added_sharers = {2'b00, converted | requester_cluster};
      added_format = 1'b1;
    end
  end

  // Remove the requester, which clears nothing in cluster format
  logic [15:0] removed_vector;

  assign removed_vector = !hit_entry.format && quadrant == requester[5:4] ? vector & ~requester_onehot : vector;

  // Build the entry that the requester owns alone, keeping cluster format
  entry_t owned_entry;

  always_comb begin
    owned_entry = '0;
    owned_entry.tag = tag;
    owned_entry.state = ST_EM;
    owned_entry.owner = requester;
    owned_entry.sharers = {requester[5:4], requester_onehot};
    if (hit && hit_entry.format) begin
      owned_entry.format = 1'b1;
      owned_entry.sharers = {2'b00, requester_cluster};
    end
  end

  // Decide action and new entry
  logic recall;

  always_comb begin
    write = 1'b0;
    lru_touch = 1'b0;
    recall = 1'b0;
    action = ACT_NONE;
    new_entry = hit_entry;
    case (kind)
      KIND_LOOKUP: begin
        if (hit && hit_busy) begin
          action = ACT_RETRY;
        end else if (hit) begin
          case (opcode)
            OP_GETS: begin
              write = 1'b1;
              lru_touch = 1'b1;
              if (hit_shared) begin
                action = ACT_GRANT_S;
                new_entry.sharers = added_sharers;
                new_entry.format = added_format;
              end else if (hit_owned_by_requester) begin
                action = hit_others ? ACT_INV_GRANT_E : ACT_GRANT_E;
                new_entry = owned_entry;
                new_entry.busy = hit_others;
              end else begin
                action = ACT_FWD_GETS;
                new_entry.state = ST_O;
                new_entry.busy = 1'b1;
                new_entry.sharers = added_sharers;
                new_entry.format = added_format;
              end
            end
            OP_GETX: begin
              write = 1'b1;
              lru_touch = 1'b1;
              new_entry = owned_entry;
              if (hit_shared || hit_owned_by_requester) begin
                action = hit_others ? ACT_INV_GRANT_M : ACT_GRANT_M;
                new_entry.busy = hit_others;
              end else begin
                action = hit_others_forward ? ACT_FWD_GETX_INV : ACT_FWD_GETX;
                new_entry.busy = 1'b1;
              end
            end
            OP_PUTM: begin
              action = ACT_PUT_ACK;
              if (hit_owned_by_requester) begin
                write = 1'b1;
                if (hit_exclusive || hit_last_holder) begin
                  new_entry = '0;
                end else begin
                  new_entry.state = ST_S;
                  new_entry.sharers[15:0] = removed_vector;
                end
              end
            end
            default: begin
              action = ACT_NONE;
            end
          endcase
        end else if (opcode == OP_PUTM) begin
          action = ACT_PUT_ACK;
        end else if (opcode == OP_RESERVED) begin
          action = ACT_NONE;
        end else if (any_uncorrectable) begin
          action = ACT_RETRY;
        end else if (any_free) begin
          write = 1'b1;
          lru_touch = 1'b1;
          action = opcode == OP_GETX ? ACT_GRANT_M : ACT_GRANT_E;
          new_entry = owned_entry;
        end else if (any_eligible) begin
          write = 1'b1;
          recall = 1'b1;
          action = ACT_RECALL;
          new_entry = victim_entry;
          new_entry.busy = 1'b1;
        end else begin
          action = ACT_RETRY;
        end
      end
      KIND_UNBLOCK: begin
        write = hit && hit_busy;
        new_entry.busy = 1'b0;
      end
      KIND_UNBLOCK_RECALL: begin
        write = hit && hit_busy;
        new_entry = '0;
      end
      default: begin
        write = |maintenance_select;
        new_entry = '0;
      end
    endcase
    new_entry.reserved = '0;
  end

  // Report the hit entry, or the victim for a recall
  assign old_owner = recall ? victim_entry.owner : hit_entry.owner;
  assign old_format = recall ? victim_entry.format : hit_entry.format;
  assign old_sharers = recall ? victim_entry.sharers : hit_entry.sharers;

  // Select the way that the operation writes
  always_comb begin
    case (kind)
      KIND_LOOKUP: select_way = hit ? hit_way : (any_free ? free_way : victim_way);
      KIND_MAINTENANCE: select_way = maintenance_select;
      default: select_way = hit_way;
    endcase
  end

  always_comb begin
    select_index = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (select_way[way]) begin
        select_index = 3'(way);
      end
    end
  end

endmodule
