// Configuration transfer from the pclk domain to the clk domain
//
// A commit copies the staged set into the held copy, and a four-phase
// request/acknowledge handshake then lets the clk side load its own copy when
// it sees the synchronized request. Neither copy has a reset, so a reset of
// either side during a transfer leaves the clk side with the old or the new
// set. After rst_n the clk side drops cfg_loaded, which the pclk side reads as
// a copy request and serves with a transfer once a set has been committed.
module cfg_sync (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        commit,
  input  logic        committed,
  input  logic [8:0]  staged_width,
  input  logic [12:0] staged_height,
  input  logic [3:0]  staged_shift1,
  input  logic [3:0]  staged_shift2,
  input  logic        staged_en1,
  input  logic        staged_en2,
  output logic        busy,
  output logic        loaded_status,
  output logic        cfg_loaded,
  output logic [8:0]  cfg_width,
  output logic [12:0] cfg_height,
  output logic [3:0]  cfg_shift1,
  output logic [3:0]  cfg_shift2,
  output logic        cfg_en1,
  output logic        cfg_en2
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        start;
  logic        hold;
  logic        load;
  logic        pclk_held;
  logic        clk_compute;
  logic [31:0] held_set;

  // Crossings
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_loaded_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cfg_loaded),
    .q     (loaded_status)
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Handshake, pclk side
  // LAUNCH keeps the held copy stable for one pclk cycle before the request
  // rises, which gives the held-to-compute path a full cycle of extra margin.
  assign start = commit || (committed && !loaded_status);
  assign busy  = state != IDLE;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= LAUNCH;
        LAUNCH: begin
          state   <= REQUEST;
          request <= 1'b1;
        end
        REQUEST:
          if (acknowledge_sync) begin
            state   <= RELEASE;
            request <= 1'b0;
          end
        RELEASE:
          if (!acknowledge_sync)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Held copy
  assign hold = commit && state == IDLE;

  clock_gate u_held_gate (
    .clk     (pclk),
    .enable  (hold),
    .scan_en (scan_en),
    .gclk    (pclk_held)
  );

  always_ff @(posedge pclk_held)
    held_set <= {staged_en2, staged_en1, staged_shift2, staged_shift1, staged_height, staged_width};

  // Handshake, clk side
  assign load = request_sync && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_loaded  <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (load)
        cfg_loaded <= 1'b1;
    end
  end

  // Compute copy
  clock_gate u_compute_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (clk_compute)
  );

  always_ff @(posedge clk_compute)
    {cfg_en2, cfg_en1, cfg_shift2, cfg_shift1, cfg_height, cfg_width} <= held_set;

endmodule
