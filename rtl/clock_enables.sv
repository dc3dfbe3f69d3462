// Enable registers of the root clock gates, each loaded with the work waiting behind its gate.
module clock_enables (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] clear_done,

  input  logic [3:0] bank_active,
  input  logic       tracker_busy,
  input  logic       birsp_arrived,
  input  logic       birsp_valid,

  input  logic       request_valid,
  input  logic       skid_valid,
  input  logic [3:0] queue_valid,
  input  logic       lookups_in_flight,
  input  logic [3:0] result_valid,
  input  logic       mc_req_valid,
  input  logic       replay_valid,
  input  logic       holding_valid,
  input  logic       register_access,

  output logic [3:0] bank_enable,
  output logic       tracker_enable,
  output logic       top_enable
);

  logic clearing;
  logic birsp_pending;

  assign clearing = !(&clear_done);
  assign birsp_pending = birsp_arrived || birsp_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_enable <= 4'hF;
      tracker_enable <= 1'b1;
      top_enable <= 1'b1;
    end else begin
      bank_enable <= ~clear_done | bank_active;
      tracker_enable <= clearing || |bank_active || tracker_busy || birsp_pending;
      top_enable <= clearing || request_valid || skid_valid || |queue_valid
                    || lookups_in_flight || |result_valid || mc_req_valid || replay_valid || holding_valid
                    || register_access || tracker_busy || birsp_pending;
    end

endmodule
