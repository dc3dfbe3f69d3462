// PLRU victim walk and touch for one 8-way set.
module bank_plru
  import snoop_filter_pkg::*;
(
  input  logic [WAYS-2:0] tree,
  input  logic [WAYS-1:0] allowed,        // ways that may be chosen
  input  logic [2:0]      touch_way,
  output logic [2:0]      victim_way,
  output logic [WAYS-2:0] touched_tree
);

  // VICTIM WALK
  logic       half;
  logic [3:0] quad;
  logic       pair;
  logic [1:0] duo;
  logic       upper;

  // Each level follows its bit unless the side it points to has no allowed way.
  assign half = tree[0] ? |allowed[7:4] : !(|allowed[3:0]);
  assign quad = half ? allowed[7:4] : allowed[3:0];
  assign pair = tree[1 + half] ? |quad[3:2] : !(|quad[1:0]);
  assign duo = pair ? quad[3:2] : quad[1:0];
  assign upper = tree[3 + {half, pair}] ? duo[1] : !duo[0];
  assign victim_way = {half, pair, upper};

  // TOUCH
  always_comb begin
    touched_tree = tree;
    touched_tree[0] = !touch_way[2];
    touched_tree[1 + touch_way[2]] = !touch_way[1];
    touched_tree[3 + touch_way[2:1]] = !touch_way[0];
  end

endmodule
