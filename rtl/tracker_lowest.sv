// Lowest set bit of a request vector as a one-hot grant.
module tracker_lowest #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The pick is flat in two levels, within groups of eight and then among the groups, so that synthesis
  // does not map it as a chain.
  localparam int GROUP = WIDTH < 8 ? WIDTH : 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS*GROUP-1:0] local_grant;
  logic [GROUPS-1:0]       group_request;
  logic [GROUPS-1:0]       group_grant;
  logic [GROUPS*GROUP-1:0] padded_grant;

  assign padded = (GROUPS*GROUP)'(request);

  // GROUP REQUESTS
  always_comb
    for (int group = 0; group < GROUPS; group++)
      group_request[group] = padded[group*GROUP +: GROUP] != '0;

  // LOWEST GROUP
  always_comb
    for (int group = 0; group < GROUPS; group++)
      group_grant[group] = group_request[group] && (group_request & ((GROUPS'(1) << group) - 1'b1)) == '0;

  // LOWEST INSIDE EACH GROUP
  always_comb
    for (int index = 0; index < GROUPS*GROUP; index++)
      local_grant[index] = padded[index] && (padded[index/GROUP*GROUP +: GROUP] & ((GROUP'(1) << index%GROUP) - 1'b1)) == '0;

  always_comb
    for (int index = 0; index < GROUPS*GROUP; index++)
      padded_grant[index] = local_grant[index] && group_grant[index/GROUP];

  assign grant = padded_grant[WIDTH-1:0];

endmodule
