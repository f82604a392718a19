// APB register file for the staged frame and filter settings
module apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [8:0]  staged_width,
  output logic [12:0] staged_height,
  output logic [3:0]  staged_shift1,
  output logic [3:0]  staged_shift2,
  output logic        staged_en1,
  output logic        staged_en2,
  output logic        commit,
  output logic        committed,
  input  logic        busy,
  input  logic        loaded,
  input  logic        format_report,
  output logic        format_seen
);

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_FRAME  = 8'h04;
  localparam logic [7:0] ADDR_FILTER = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;

  logic        setup;
  logic        access;
  logic        write_access;
  logic        mapped;
  logic        commit_request;
  logic        legal;
  logic        error;
  logic        error_q;
  logic        commit_ok_q;
  logic [31:0] read_data;
  logic [31:0] read_data_q;
  logic        report_synced;
  logic        format_clear;
  logic        format_error;

  assign apb_pready = 1'b1;

  // Access decode
  assign setup        = apb_psel && !apb_penable;
  assign access       = apb_psel && apb_penable && presetn;
  assign write_access = access && apb_pwrite;
  assign mapped       = apb_paddr inside {ADDR_CTRL, ADDR_FRAME, ADDR_FILTER, ADDR_STATUS};

  // Commit checks
  assign legal = staged_width[2:0] == 3'd0 && staged_width >= 9'd8 && staged_width <= 9'd256 &&
                 !staged_height[0] && staged_height >= 13'd8 && staged_height <= 13'd4096;

  assign commit_request = apb_pwrite && apb_paddr == ADDR_CTRL && apb_pwdata[0];

  assign error = !mapped ||
                 (apb_pwrite && apb_paddr == ADDR_STATUS && !apb_pwdata[3]) ||
                 (commit_request && (busy || !legal));

  // Response registers
  // The response is decided in the setup phase and held in flops for the
  // access phase, because the port budgets leave no time for a path from the
  // APB inputs straight to apb_pslverr or apb_prdata. The flops reload every
  // cycle and have no reset, so a read set up in the first cycle after
  // presetn, while the synchronized reset is still low, returns the reset
  // values of the registers.
  always_ff @(posedge pclk) begin
    error_q     <= setup && error;
    commit_ok_q <= setup && commit_request && !error;
    read_data_q <= (setup && !apb_pwrite) ? read_data : '0;
  end

  // A copy transfer can start between the two phases, which turns the
  // commit into an error rather than losing it silently.
  assign commit      = access && commit_ok_q && !busy;
  assign apb_pslverr = error_q || (commit_ok_q && busy);
  assign apb_prdata  = read_data_q;

  // Staged set and commit flag
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      staged_width  <= 9'd256;
      staged_height <= 13'd256;
      staged_shift1 <= 4'd4;
      staged_shift2 <= 4'd4;
      staged_en1    <= 1'b1;
      staged_en2    <= 1'b1;
      committed     <= 1'b0;
    end else begin
      if (write_access && apb_paddr == ADDR_FRAME) begin
        staged_width  <= apb_pwdata[8:0];
        staged_height <= apb_pwdata[28:16];
      end

      if (write_access && apb_paddr == ADDR_FILTER) begin
        staged_shift1 <= apb_pwdata[3:0];
        staged_shift2 <= apb_pwdata[7:4];
        staged_en1    <= apb_pwdata[8];
        staged_en2    <= apb_pwdata[9];
      end

      if (commit)
        committed <= 1'b1;
    end
  end

  // Format error flag
  // format_seen is the acknowledge of the stream side's report. It resets to
  // 1, so that a report raised before presetn is not taken for a new error,
  // and falls once the synchronized report is low. A rising report sets the
  // flag, ahead of a clear in the same cycle.
  assign format_clear = write_access && apb_paddr == ADDR_STATUS && apb_pwdata[3];

  sync_2ff u_report_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (format_report),
    .q     (report_synced)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      format_seen  <= 1'b1;
      format_error <= 1'b0;
    end else begin
      format_seen <= report_synced;
      if (report_synced && !format_seen)
        format_error <= 1'b1;
      else if (format_clear)
        format_error <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (apb_paddr)
      ADDR_FRAME:  read_data = {3'd0, staged_height, 7'd0, staged_width};
      ADDR_FILTER: read_data = {22'd0, staged_en2, staged_en1, staged_shift2, staged_shift1};
      ADDR_STATUS: read_data = {28'd0, format_error, loaded, committed, busy};
      default:     read_data = '0;
    endcase
  end

endmodule
