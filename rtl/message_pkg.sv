// Egress queue word layouts
package message_pkg;

  // Word with one destination core (grant, forward, Retry, PutAck)
  typedef struct packed {
    logic        last;
    logic        spare;
    logic [5:0]  destination;
    logic [41:0] line;
    logic [5:0]  requester;
    logic [4:0]  txn;
    logic [2:0]  kind;
  } direct_word_t;

  // Inv word, whose holders are expanded at the egress stage and whose line comes from the table
  typedef struct packed {
    logic        last;
    logic [21:0] spare;
    logic        drop_requester;
    logic        drop_owner;
    logic [5:0]  owner;
    logic        format;
    logic [17:0] sharers;
    logic [5:0]  requester;
    logic [4:0]  txn;
    logic [2:0]  kind;
  } inv_word_t;

endpackage
