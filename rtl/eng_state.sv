// =============================================================================
// eng_state.sv
// State SRAM, arbiter, pass preload and symbol queue
// =============================================================================

module eng_state #(
  parameter int USERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_busy,
  output logic        active,

  // Despread reads, served in the cycle they are asked
  input  logic        desp_req,
  input  logic [7:0]  desp_addr,
  input  logic [1:0]  desp_tag,
  output logic        desp_rvalid,
  output logic [1:0]  desp_rtag,

  // Configuration set copy at COMMIT
  input  logic        copy_req,
  input  logic [7:0]  copy_addr,
  input  logic [63:0] copy_wdata,
  output logic        copy_gnt,

  // Weight unit
  input  logic        wgt_req,
  input  logic        wgt_write,
  input  logic [7:0]  wgt_addr,
  input  logic [63:0] wgt_wdata,
  output logic        wgt_gnt,
  output logic        wgt_rvalid,

  // Channel estimate writes
  input  logic        est_req,
  input  logic [7:0]  est_addr,
  input  logic [63:0] est_wdata,
  output logic        est_gnt,

  // Respread amplitude reads
  input  logic        resp_req,
  input  logic [7:0]  resp_addr,
  input  logic        resp_tag,
  output logic        resp_gnt,
  output logic        resp_rvalid,
  output logic        resp_rtag,

  output logic [63:0] rdata,
  input  logic [7:0]  gain_beta,
  output logic [63:0] rgain,

  // Pass preload and block state writes
  input  logic                     pass_start,
  input  logic                     stage2,
  input  logic [1:0]               desp_slot,
  input  logic [1:0]               load_slot,
  input  logic                     load_hold,
  input  logic [1:0]               resp_slot,
  input  logic [1:0]               set_slot,
  input  logic                     set_valid,
  input  logic                     copy_busy,
  input  logic                     desp_store,
  input  logic [1:0]               store_slot,
  input  logic [USERS-1:0][49:0]   code_state,
  input  logic [3:0][63:0]         x_image,
  output logic                     load_valid,
  output logic [2:0]               load_word,
  output logic [63:0]              load_data,
  output logic                     code_ready,
  output logic                     load_busy,

  // Symbol queue
  input  logic        push_req,
  input  logic [31:0] push_data,
  output logic        push_gnt,
  input  logic [6:0]  reserve,
  output logic [6:0]  queue_free,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data
);

  localparam int QUEUE_SIZE = 96;

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  logic [6:0] wr_ptr;
  logic [6:0] rd_ptr;
  logic [6:0] stored;
  logic [6:0] level;
  logic       pop_req;
  logic       pop_gnt;
  logic       pop_busy;
  logic       pop_half;
  logic       pop_rvalid;
  logic       sym_take;

  assign sym_take   = sym_valid && sym_ready;
  assign queue_free = 7'(QUEUE_SIZE) - level;
  assign pop_req    = (stored != 7'd0) && !pop_busy && !sym_valid;

  // ---------------------------------------------------------------------------
  // Arbiter, fixed priority
  // ---------------------------------------------------------------------------

  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic [63:0] mem_rdata;

  logic        load_req;
  logic        load_write;
  logic [7:0]  load_addr;
  logic [63:0] load_wdata;
  logic        load_gnt;

  // The copy ranks second, so that it ends within 8 cycles of COMMIT, and the
  // preload last, so that it takes no cycle that another access needs
  always_comb begin
    copy_gnt   = 1'b0;
    wgt_gnt    = 1'b0;
    est_gnt    = 1'b0;
    push_gnt   = 1'b0;
    resp_gnt   = 1'b0;
    pop_gnt    = 1'b0;
    load_gnt   = 1'b0;
    mem_enable = 1'b0;
    mem_write  = 1'b0;
    mem_addr   = '0;
    mem_wdata  = '0;
    mem_wmask  = '1;
    if (desp_req) begin
      mem_enable = 1'b1;
      mem_addr   = desp_addr;
    end else if (copy_req) begin
      copy_gnt   = 1'b1;
      mem_enable = 1'b1;
      mem_write  = 1'b1;
      mem_addr   = copy_addr;
      mem_wdata  = copy_wdata;
    end else if (wgt_req) begin
      wgt_gnt    = 1'b1;
      mem_enable = 1'b1;
      mem_write  = wgt_write;
      mem_addr   = wgt_addr;
      mem_wdata  = wgt_wdata;
    end else if (est_req) begin
      est_gnt    = 1'b1;
      mem_enable = 1'b1;
      mem_write  = 1'b1;
      mem_addr   = est_addr;
      mem_wdata  = est_wdata;
    end else if (push_req) begin
      push_gnt   = 1'b1;
      mem_enable = 1'b1;
      mem_write  = 1'b1;
      mem_addr   = {2'b00, wr_ptr[6:1]};
      mem_wdata  = {push_data, push_data};
      mem_wmask  = wr_ptr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else if (resp_req) begin
      resp_gnt   = 1'b1;
      mem_enable = 1'b1;
      mem_addr   = resp_addr;
    end else if (pop_req) begin
      pop_gnt    = 1'b1;
      mem_enable = 1'b1;
      mem_addr   = {2'b00, rd_ptr[6:1]};
    end else if (load_req) begin
      load_gnt   = 1'b1;
      mem_enable = 1'b1;
      mem_write  = load_write;
      mem_addr   = load_addr;
      mem_wdata  = load_wdata;
    end
  end

  eddy_sram_state u_sram (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wmask (mem_wmask),
    .rdata (mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read return, two cycles after the grant
  // ---------------------------------------------------------------------------

  logic [1:0] desp_v;
  logic [3:0] desp_t;
  logic [1:0] wgt_v;
  logic [1:0] resp_v;
  logic [1:0] resp_t;
  logic [1:0] pop_v;
  logic [1:0] pop_h;
  logic [1:0] load_v;

  // The symbol path reads in idle cycles too, so the return pipeline stays
  // open while the queue holds a word or the port holds one
  logic symbol_open;
  logic return_enable;
  logic rdata_enable;
  logic return_clk;
  logic rdata_clk;

  assign symbol_open   = (stored != 7'd0) || pop_busy || sym_valid;
  assign return_enable = pass_busy || symbol_open || (desp_v != '0) || (wgt_v != '0)
                      || (resp_v != '0) || (pop_v != '0) || (load_v != '0) || !rst_n;
  assign rdata_enable  = desp_v[0] || wgt_v[0] || resp_v[0] || pop_v[0] || load_v[0] || !rst_n;

  eddy_clock_gate u_gate_return (
    .clk      (clk),
    .enable   (return_enable),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  eddy_clock_gate u_gate_rdata (
    .clk      (clk),
    .enable   (rdata_enable),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      desp_v <= '0;
      desp_t <= '0;
      wgt_v  <= '0;
      resp_v <= '0;
      resp_t <= '0;
      pop_v  <= '0;
      pop_h  <= '0;
      load_v <= '0;
    end else begin
      desp_v <= {desp_v[0], desp_req};
      desp_t <= {desp_t[1:0], desp_tag};
      wgt_v  <= {wgt_v[0], wgt_gnt && !wgt_write};
      resp_v <= {resp_v[0], resp_gnt};
      resp_t <= {resp_t[0], resp_tag};
      pop_v  <= {pop_v[0], pop_gnt};
      pop_h  <= {pop_h[0], rd_ptr[0]};
      load_v <= {load_v[0], load_gnt && !load_write};
    end
  end

  // Only a returned read is ever used, and the SRAM's output holds between reads
  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= mem_rdata;
    end
  end

  assign active = (desp_v != '0) || (wgt_v != '0) || (resp_v != '0) || load_busy;

  assign desp_rvalid = desp_v[1];
  assign desp_rtag   = desp_t[3:2];
  assign wgt_rvalid  = wgt_v[1];
  assign resp_rvalid = resp_v[1];
  assign resp_rtag   = resp_t[1];
  assign pop_rvalid  = pop_v[1];
  assign pop_half    = pop_h[1];

  // ---------------------------------------------------------------------------
  // Pass preload
  // ---------------------------------------------------------------------------

  // Words 0 to 7 are read in this order at every pass start: the respread's
  // code states, the despread's code states, then the configuration set
  // (pass A) or the block record (pass B). Pass A then writes the despread's
  // code states back, and pass B writes the respread's block record.
  localparam logic [7:0] CODE_BASE = 8'hC0;
  localparam logic [7:0] SET_BASE  = 8'hD0;
  localparam logic [7:0] X_BASE    = 8'hE0;

  logic                    load_active;
  logic [3:0]              load_step;
  logic [2:0]              load_count;
  logic                    load_reads;
  logic [1:0]              store_pending;
  logic                    x_valid;
  logic [3:0][USERS-1:0]   code_valid;
  logic                    word_zero;
  logic [3:0]              last_step;
  logic                    write_user;

  assign load_reads = !load_step[3];
  assign last_step  = stage2 ? 4'd11 : 4'd9;
  assign write_user = load_active ? load_step[0] : !store_pending[0];

  // The configuration set is read only once its copy has ended
  always_comb begin
    load_req   = 1'b0;
    load_write = 1'b0;
    load_addr  = '0;
    load_wdata = '0;
    if (load_active) begin
      load_req   = !(load_step[3:2] == 2'b01 && !stage2 && copy_busy)
                && !(load_step[3] && !stage2 && load_hold);
      load_write = !load_reads;
      case (load_step)
        4'd0, 4'd1: load_addr = CODE_BASE | {5'd0, resp_slot, load_step[0]};
        4'd2, 4'd3: load_addr = CODE_BASE | {5'd0, load_slot, load_step[0]};
        4'd4, 4'd5, 4'd6, 4'd7: load_addr = stage2 ? (X_BASE | {6'd0, load_step[1:0]})
                                                   : (SET_BASE | {4'd0, set_slot, load_step[1:0]});
        4'd8, 4'd9: load_addr = stage2 ? (X_BASE | {6'd0, load_step[1:0]})
                                       : (CODE_BASE | {5'd0, desp_slot, load_step[0]});
        default: load_addr = X_BASE | {6'd0, load_step[1:0]};
      endcase
      load_wdata = stage2 ? x_image[load_step[1:0]] : {14'd0, code_state[write_user]};
    end else if (store_pending != '0) begin
      load_req   = 1'b1;
      load_write = 1'b1;
      load_addr  = CODE_BASE | {5'd0, store_slot, write_user};
      load_wdata = {14'd0, code_state[write_user]};
    end
  end

  logic preload_enable;
  logic preload_clk;

  assign preload_enable = pass_busy || load_active || (load_v != '0) || (store_pending != '0)
                       || desp_store || !rst_n;

  eddy_clock_gate u_gate_preload (
    .clk      (clk),
    .enable   (preload_enable),
    .scan_en  (scan_en),
    .gated_clk(preload_clk)
  );

  always_ff @(posedge preload_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active   <= 1'b0;
      load_step     <= '0;
      load_count    <= '0;
      store_pending <= '0;
      x_valid       <= 1'b0;
      code_valid    <= '0;
    end else begin
      if (pass_start) begin
        load_active <= 1'b1;
        load_step   <= '0;
      end else if (load_gnt && load_active) begin
        load_step <= load_step + 4'd1;
        if (load_step == last_step) begin
          load_active <= 1'b0;
        end
        if (load_step == 4'd11) begin
          x_valid <= 1'b1;
        end
        if (load_write && !stage2) begin
          code_valid[desp_slot][load_step[0]] <= 1'b1;
        end
      end

      if (pass_start) begin
        load_count <= '0;
      end else if (load_v[1]) begin
        load_count <= load_count + 3'd1;
      end

      if (desp_store) begin
        store_pending <= '1;
      end else if (load_gnt && !load_active) begin
        store_pending[write_user]        <= 1'b0;
        code_valid[store_slot][write_user] <= 1'b1;
      end
    end
  end

  // Words that no write has reached since the reset read as 0
  always_comb begin
    case (load_count)
      3'd0, 3'd1: word_zero = !code_valid[resp_slot][load_count[0]];
      3'd2, 3'd3: word_zero = !code_valid[load_slot][load_count[0]];
      default:    word_zero = stage2 ? !x_valid : !set_valid;
    endcase
  end

  assign load_valid = load_v[1];
  assign load_word  = load_count;
  assign load_data  = word_zero ? 64'd0 : rdata;
  assign code_ready = load_v[1] && load_count == 3'd1;
  assign load_busy  = load_active || load_v != '0 || store_pending != '0;

  // ---------------------------------------------------------------------------
  // Amplitudes of the read word, shared by the despread and the respread
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] gain(input logic [7:0] h, input logic [7:0] beta);
    logic signed [16:0] prod;
    logic signed [16:0] rounded;
    prod    = $signed(h) * $signed({1'b0, beta});
    rounded = (prod + 17'sd16) >>> 5;
    if (rounded > 17'sd127) begin
      return 8'sd127;
    end else if (rounded < -17'sd127) begin
      return -8'sd127;
    end
    return rounded[7:0];
  endfunction

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      rgain[8*l +: 8] = gain(rdata[8*l +: 8], gain_beta);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue state and symbol port
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] next_ptr(input logic [6:0] ptr);
    return (ptr == 7'(QUEUE_SIZE - 1)) ? 7'd0 : ptr + 7'd1;
  endfunction

  logic queue_enable;
  logic symbol_enable;
  logic queue_clk;
  logic symbol_clk;

  assign queue_enable  = pass_busy || symbol_open || (reserve != '0) || !rst_n;
  assign symbol_enable = pop_rvalid || !rst_n;

  eddy_clock_gate u_gate_queue (
    .clk      (clk),
    .enable   (queue_enable),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  eddy_clock_gate u_gate_symbol (
    .clk      (clk),
    .enable   (symbol_enable),
    .scan_en  (scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= '0;
    end else begin
      sym_data <= pop_half ? rdata[63:32] : rdata[31:0];
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      stored    <= '0;
      level     <= '0;
      pop_busy  <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      if (push_gnt) begin
        wr_ptr <= next_ptr(wr_ptr);
      end
      if (pop_gnt) begin
        rd_ptr <= next_ptr(rd_ptr);
      end
      stored <= stored + 7'(push_gnt) - 7'(pop_gnt);
      level  <= level + reserve - 7'(sym_take);

      if (pop_gnt) begin
        pop_busy <= 1'b1;
      end else if (pop_rvalid) begin
        pop_busy <= 1'b0;
      end

      if (pop_rvalid) begin
        sym_valid <= 1'b1;
      end else if (sym_take) begin
        sym_valid <= 1'b0;
      end
    end
  end

endmodule
