// HDR to SDR down-mapper channel: datapath west to east, registers and APB on the side.
// Each reset reaches each domain that uses it through its own synchronizer, and the scan
// chains are stitched after synthesis, so scan_out is tied low here.
`ifndef DMAP_TAPS
`define DMAP_TAPS 10
`endif

module dmap #(
  parameter int TAPS = `DMAP_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [35:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [19:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chain inputs are connected when the scan flops are stitched.
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import dmap_pkg::*;

  // resets
  logic srst;
  logic core_reset_in_pclk;
  logic preset;
  logic apb_reset_in_clk;

  dmap_reset_sync u_core_reset_clk (
    .clk(clk),
    .reset_n(rst_n),
    .reset(srst)
  );

  dmap_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .reset_n(rst_n),
    .reset(core_reset_in_pclk)
  );

  dmap_reset_sync u_apb_reset_pclk (
    .clk(pclk),
    .reset_n(presetn),
    .reset(preset)
  );

  dmap_reset_sync u_apb_reset_clk (
    .clk(clk),
    .reset_n(presetn),
    .reset(apb_reset_in_clk)
  );

  // scan
  logic test_enable;

  assign test_enable = scan_en;
  assign scan_out = 16'd0;

  // configuration and status
  logic                 cfg_run;
  logic [12:0]          cfg_width;
  logic [12:0]          cfg_height;
  logic [12*2*TAPS-1:0] cfg_hcoef;
  logic [12*TAPS-1:0]   cfg_vcoef;
  logic [7:0]           cfg_gain_flat;
  logic [7:0]           cfg_gain_edge;
  logic [7:0]           cfg_core;
  logic [13:0]          cfg_edge_thr;
  logic                 busy;
  logic [15:0]          line_period;
  logic [7:0]           error_set;

  // table port
  logic                 tbl_request;
  logic                 tbl_write;
  logic [4:0]           tbl_r;
  logic [4:0]           tbl_g;
  logic [4:0]           tbl_b;
  logic [35:0]          tbl_write_data;
  logic                 tbl_done;
  logic [35:0]          tbl_read_data;

  // datapath
  logic                 slot_valid;
  dmap_tag_t            slot_tag;
  logic [35:0]          slot_pixel;
  logic                 rgb_valid;
  dmap_tag_t            rgb_tag;
  logic [35:0]          rgb_pixel;
  logic                 hcol_valid;
  dmap_tag_t            hcol_tag;
  logic [38:0]          hcol_pixel;
  logic                 vcol_valid;
  dmap_tag_t            vcol_tag;
  logic [38:0]          vcol_pixel;
  logic                 ycc_valid;
  dmap_tag_t            ycc_tag;
  logic [12:0]          ycc_luma;
  logic [12:0]          ycc_chroma;
  logic                 out_valid;
  dmap_tag_t            out_tag;
  logic [12:0]          out_luma;
  logic [12:0]          out_chroma;

  dmap_ingress #(.TAPS(TAPS)) u_ingress (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .cfg_run(cfg_run),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .slot_pixel(slot_pixel),
    .busy(busy),
    .line_period(line_period),
    .error_set(error_set)
  );

  dmap_gamut u_gamut (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .slot_pixel(slot_pixel),
    .rgb_valid(rgb_valid),
    .rgb_tag(rgb_tag),
    .rgb_pixel(rgb_pixel),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_r(tbl_r),
    .tbl_g(tbl_g),
    .tbl_b(tbl_b),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

  dmap_hdec #(.TAPS(TAPS)) u_hdec (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .rgb_valid(rgb_valid),
    .rgb_tag(rgb_tag),
    .rgb_pixel(rgb_pixel),
    .cfg_hcoef(cfg_hcoef),
    .hcol_valid(hcol_valid),
    .hcol_tag(hcol_tag),
    .hcol_pixel(hcol_pixel)
  );

  dmap_vdec #(.TAPS(TAPS)) u_vdec (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .hcol_valid(hcol_valid),
    .hcol_tag(hcol_tag),
    .hcol_pixel(hcol_pixel),
    .cfg_vcoef(cfg_vcoef),
    .vcol_valid(vcol_valid),
    .vcol_tag(vcol_tag),
    .vcol_pixel(vcol_pixel)
  );

  dmap_matrix u_matrix (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .vcol_valid(vcol_valid),
    .vcol_tag(vcol_tag),
    .vcol_pixel(vcol_pixel),
    .ycc_valid(ycc_valid),
    .ycc_tag(ycc_tag),
    .ycc_luma(ycc_luma),
    .ycc_chroma(ycc_chroma)
  );

  dmap_detail u_detail (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .ycc_valid(ycc_valid),
    .ycc_tag(ycc_tag),
    .ycc_luma(ycc_luma),
    .ycc_chroma(ycc_chroma),
    .cfg_gain_flat(cfg_gain_flat),
    .cfg_gain_edge(cfg_gain_edge),
    .cfg_core(cfg_core),
    .cfg_edge_thr(cfg_edge_thr),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_luma(out_luma),
    .out_chroma(out_chroma)
  );

  logic        rounded_valid;
  logic [19:0] rounded_data;
  logic        rounded_first;
  logic        rounded_last;

  dmap_egress u_egress (
    .clk(clk),
    .srst(srst),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_luma(out_luma),
    .out_chroma(out_chroma),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .rounded_valid(rounded_valid),
    .rounded_data(rounded_data),
    .rounded_first(rounded_first),
    .rounded_last(rounded_last)
  );

  // output checksum
  logic [31:0] out_checksum;
  logic [15:0] out_frames;
  logic        out_update;

  dmap_checksum u_checksum (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .cfg_height(cfg_height),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .error_set(error_set),
    .rounded_valid(rounded_valid),
    .rounded_data(rounded_data),
    .rounded_first(rounded_first),
    .rounded_last(rounded_last),
    .out_checksum(out_checksum),
    .out_frames(out_frames),
    .out_update(out_update)
  );

  // registers
  logic        req_valid;
  logic [11:0] req_address;
  logic        req_write;
  logic [31:0] req_write_data;
  logic        resp_valid;
  logic [31:0] resp_read_data;
  logic        resp_error;

  dmap_apb u_apb (
    .pclk(pclk),
    .clk(clk),
    .preset(preset),
    .srst(srst),
    .core_reset_in_pclk(core_reset_in_pclk),
    .apb_reset_in_clk(apb_reset_in_clk),
    .test_enable(test_enable),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req_valid(req_valid),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .resp_valid(resp_valid),
    .resp_read_data(resp_read_data),
    .resp_error(resp_error)
  );

  dmap_regs #(.TAPS(TAPS)) u_regs (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .req_valid(req_valid),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .resp_valid(resp_valid),
    .resp_read_data(resp_read_data),
    .resp_error(resp_error),
    .cfg_run(cfg_run),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_hcoef(cfg_hcoef),
    .cfg_vcoef(cfg_vcoef),
    .cfg_gain_flat(cfg_gain_flat),
    .cfg_gain_edge(cfg_gain_edge),
    .cfg_core(cfg_core),
    .cfg_edge_thr(cfg_edge_thr),
    .busy(busy),
    .line_period(line_period),
    .error_set(error_set),
    .out_checksum(out_checksum),
    .out_frames(out_frames),
    .out_update(out_update),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_r(tbl_r),
    .tbl_g(tbl_g),
    .tbl_b(tbl_b),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

endmodule
