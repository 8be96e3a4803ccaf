module qpe_sched
  import qpe_pkg::*;
(
  input  logic                     mask_request,
  output logic                     mask_grant,
  input  logic [255:0]             mask_key,
  input  logic [127:0]             mask_sample,
  input  logic                     stream_request,
  input  logic [255:0]             stream_key,
  input  logic [31:0]              stream_counter,
  input  logic [95:0]              stream_nonce,
  output logic                     stream_grant,
  input  logic                     slot_ready,
  input  logic [2:0]               slot_index,
  output logic                     slot_reserve,
  output logic                     slot_poly,
  output logic [NUM_ENGINES-1:0]   job_valid,
  input  logic [NUM_ENGINES-1:0]   job_ready,
  output logic [255:0]             job_key,
  output logic [31:0]              job_counter,
  output logic [95:0]              job_nonce,
  output logic [JOB_TAG_WIDTH-1:0] job_tag
);

  logic [NUM_ENGINES-1:0] target;
  logic                   any_free;

  // lowest free engine
  assign any_free = job_ready != '0;

  always_comb begin
    target = '0;
    for (int n = NUM_ENGINES - 1; n >= 0; n--) begin
      if (job_ready[n]) begin
        target = '0;
        target[n] = 1'b1;
      end
    end
  end

  // the header-mask job goes first
  assign mask_grant = any_free && mask_request;
  assign stream_grant = any_free && !mask_request && stream_request && slot_ready;
  assign slot_reserve = stream_grant;
  assign slot_poly = stream_counter == 32'd0;

  // job select
  // The select follows the registered mask request and not the grant, so only the engines' load enables wait
  // for the grant. The chosen engine takes the job into its own input register in the grant cycle.
  assign job_valid = mask_grant || stream_grant ? target : '0;
  assign job_key = mask_request ? mask_key : stream_key;
  assign job_counter = mask_request ? mask_sample[31:0] : stream_counter;
  assign job_nonce = mask_request ? mask_sample[127:32] : stream_nonce;
  assign job_tag = mask_request ? JOB_TAG_WIDTH'(4'b1000) : JOB_TAG_WIDTH'({1'b0, slot_index});

endmodule
