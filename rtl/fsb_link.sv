// Top of the front-side-bus link layer: reset synchronizers, the eight lane
// quads and the four top blocks.

module fsb_link (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         rx_clk_4,
  input  logic         rx_clk_5,
  input  logic         rx_clk_6,
  input  logic         rx_clk_7,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are not stitched yet
  // verilator lint_off UNUSEDSIGNAL
  input  logic [40:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [40:0]  scan_out,

  input  logic [511:0] phy_rx_data,
  output logic [511:0] phy_tx_data,

  input  logic         fab_tx_a_valid,
  output logic         fab_tx_a_ready,
  input  logic [127:0] fab_tx_a_cmd,
  input  logic         fab_tx_b_valid,
  output logic         fab_tx_b_ready,
  input  logic [127:0] fab_tx_b_cmd,
  input  logic         fab_tx_c_valid,
  output logic         fab_tx_c_ready,
  input  logic [127:0] fab_tx_c_cmd,
  input  logic         fab_tx_c_has_data,
  input  logic [511:0] fab_tx_c_data,
  input  logic         fab_tx_d_valid,
  output logic         fab_tx_d_ready,
  input  logic [127:0] fab_tx_d_cmd,
  input  logic         fab_tx_d_has_data,
  input  logic [511:0] fab_tx_d_data,
  input  logic         fab_tx_e_valid,
  output logic         fab_tx_e_ready,
  input  logic [127:0] fab_tx_e_cmd,

  output logic         fab_rx_a_valid,
  input  logic         fab_rx_a_ready,
  output logic [127:0] fab_rx_a_cmd,
  output logic         fab_rx_b_valid,
  input  logic         fab_rx_b_ready,
  output logic [127:0] fab_rx_b_cmd,
  output logic         fab_rx_c_valid,
  input  logic         fab_rx_c_ready,
  output logic [127:0] fab_rx_c_cmd,
  output logic         fab_rx_c_has_data,
  output logic [511:0] fab_rx_c_data,
  output logic         fab_rx_d_valid,
  input  logic         fab_rx_d_ready,
  output logic [127:0] fab_rx_d_cmd,
  output logic         fab_rx_d_has_data,
  output logic [511:0] fab_rx_d_data,
  output logic         fab_rx_e_valid,
  input  logic         fab_rx_e_ready,
  output logic [127:0] fab_rx_e_cmd,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic link_reset_sync_n;
  logic link_reset_n;
  logic [7:0] quad_reset_n;
  logic apb_reset_n;

  logic [511:0] quad_tx_data;
  logic quad_tx_valid;
  logic quad_tx_payload;
  logic quad_tx_beat;
  logic quad_tx_store;
  logic quad_tx_replay;
  logic quad_tx_train;
  logic [7:0] quad_tx_index;
  logic [4:0] quad_tx_train_position;
  logic [1:0] quad_tx_train_status;

  logic [1023:0] quad_rx_share;
  logic [7:0] quad_rx_share_valid;
  logic [7:0] quad_rx_share_payload;
  logic [255:0] quad_rx_crc_partial;
  logic [6:0] quad_rx_write_index;
  logic quad_rx_read;
  logic [6:0] quad_rx_read_index;
  logic [1023:0] quad_rx_read_data;
  logic [7:0] quad_rx_read_valid;

  logic train_search;
  logic train_hunt;
  logic train_align;
  logic [7:0] quad_train_found;
  logic [7:0] quad_train_mark;
  logic [7:0] quad_train_ready;
  logic [7:0] quad_train_end;

  logic train_send;
  logic train_finish;
  logic [1:0] train_status;
  logic rx_enable;
  logic tx_up;
  logic replay_started;
  logic [9:0] peer_ack;
  logic [9:0] local_ack;
  logic [7:0] peer_nak;
  logic [7:0] local_nak;
  logic [39:0] peer_credit;
  logic [39:0] local_credit;
  logic crc_error;
  logic nak_issued;
  logic hunt_request;
  logic retrain_request;

  logic link_enable;
  logic retrain;
  logic [34:0] pool;
  logic rx_aligned;
  logic rx_up;
  logic link_up;
  logic retrain_count;

  // Link reset
  fsb_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .rst_n_out (link_reset_sync_n)
  );

  // The top's copy and the quads' copies come from one register stage each,
  // so that the top and every quad leave reset in the same cycle. Synthesis
  // must keep the nine copies apart for the fanout across the row.
  always_ff @(posedge link_clk) begin
    link_reset_n <= link_reset_sync_n;
    quad_reset_n <= {8{link_reset_sync_n}};
  end

  // APB reset
  fsb_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_reset_n)
  );

  // Top chains, tied off until the chains are stitched
  assign scan_out[40:32] = '0;

  // Lane quads
  fsb_quad u_quad0 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[0]),
    .rx_clk            (rx_clk_0),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .phy_rx_data       (phy_rx_data[63:0]),
    .phy_tx_data       (phy_tx_data[63:0]),
    .rx_share          (quad_rx_share[127:0]),
    .rx_share_valid    (quad_rx_share_valid[0]),
    .rx_share_payload  (quad_rx_share_payload[0]),
    .rx_crc_partial    (quad_rx_crc_partial[31:0]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[127:0]),
    .rx_read_valid     (quad_rx_read_valid[0]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[0]),
    .train_mark        (quad_train_mark[0]),
    .train_ready       (quad_train_ready[0]),
    .train_end         (quad_train_end[0]),
    .tx_data           (quad_tx_data[63:0]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad1 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[1]),
    .rx_clk            (rx_clk_1),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .phy_rx_data       (phy_rx_data[127:64]),
    .phy_tx_data       (phy_tx_data[127:64]),
    .rx_share          (quad_rx_share[255:128]),
    .rx_share_valid    (quad_rx_share_valid[1]),
    .rx_share_payload  (quad_rx_share_payload[1]),
    .rx_crc_partial    (quad_rx_crc_partial[63:32]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[255:128]),
    .rx_read_valid     (quad_rx_read_valid[1]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[1]),
    .train_mark        (quad_train_mark[1]),
    .train_ready       (quad_train_ready[1]),
    .train_end         (quad_train_end[1]),
    .tx_data           (quad_tx_data[127:64]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad2 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[2]),
    .rx_clk            (rx_clk_2),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .phy_rx_data       (phy_rx_data[191:128]),
    .phy_tx_data       (phy_tx_data[191:128]),
    .rx_share          (quad_rx_share[383:256]),
    .rx_share_valid    (quad_rx_share_valid[2]),
    .rx_share_payload  (quad_rx_share_payload[2]),
    .rx_crc_partial    (quad_rx_crc_partial[95:64]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[383:256]),
    .rx_read_valid     (quad_rx_read_valid[2]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[2]),
    .train_mark        (quad_train_mark[2]),
    .train_ready       (quad_train_ready[2]),
    .train_end         (quad_train_end[2]),
    .tx_data           (quad_tx_data[191:128]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad3 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[3]),
    .rx_clk            (rx_clk_3),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .phy_rx_data       (phy_rx_data[255:192]),
    .phy_tx_data       (phy_tx_data[255:192]),
    .rx_share          (quad_rx_share[511:384]),
    .rx_share_valid    (quad_rx_share_valid[3]),
    .rx_share_payload  (quad_rx_share_payload[3]),
    .rx_crc_partial    (quad_rx_crc_partial[127:96]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[511:384]),
    .rx_read_valid     (quad_rx_read_valid[3]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[3]),
    .train_mark        (quad_train_mark[3]),
    .train_ready       (quad_train_ready[3]),
    .train_end         (quad_train_end[3]),
    .tx_data           (quad_tx_data[255:192]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad4 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[4]),
    .rx_clk            (rx_clk_4),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .phy_rx_data       (phy_rx_data[319:256]),
    .phy_tx_data       (phy_tx_data[319:256]),
    .rx_share          (quad_rx_share[639:512]),
    .rx_share_valid    (quad_rx_share_valid[4]),
    .rx_share_payload  (quad_rx_share_payload[4]),
    .rx_crc_partial    (quad_rx_crc_partial[159:128]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[639:512]),
    .rx_read_valid     (quad_rx_read_valid[4]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[4]),
    .train_mark        (quad_train_mark[4]),
    .train_ready       (quad_train_ready[4]),
    .train_end         (quad_train_end[4]),
    .tx_data           (quad_tx_data[319:256]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad5 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[5]),
    .rx_clk            (rx_clk_5),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20]),
    .phy_rx_data       (phy_rx_data[383:320]),
    .phy_tx_data       (phy_tx_data[383:320]),
    .rx_share          (quad_rx_share[767:640]),
    .rx_share_valid    (quad_rx_share_valid[5]),
    .rx_share_payload  (quad_rx_share_payload[5]),
    .rx_crc_partial    (quad_rx_crc_partial[191:160]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[767:640]),
    .rx_read_valid     (quad_rx_read_valid[5]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[5]),
    .train_mark        (quad_train_mark[5]),
    .train_ready       (quad_train_ready[5]),
    .train_end         (quad_train_end[5]),
    .tx_data           (quad_tx_data[383:320]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad6 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[6]),
    .rx_clk            (rx_clk_6),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24]),
    .phy_rx_data       (phy_rx_data[447:384]),
    .phy_tx_data       (phy_tx_data[447:384]),
    .rx_share          (quad_rx_share[895:768]),
    .rx_share_valid    (quad_rx_share_valid[6]),
    .rx_share_payload  (quad_rx_share_payload[6]),
    .rx_crc_partial    (quad_rx_crc_partial[223:192]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[895:768]),
    .rx_read_valid     (quad_rx_read_valid[6]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[6]),
    .train_mark        (quad_train_mark[6]),
    .train_ready       (quad_train_ready[6]),
    .train_end         (quad_train_end[6]),
    .tx_data           (quad_tx_data[447:384]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  fsb_quad u_quad7 (
    .link_clk          (link_clk),
    .link_rst_n        (quad_reset_n[7]),
    .rx_clk            (rx_clk_7),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28]),
    .phy_rx_data       (phy_rx_data[511:448]),
    .phy_tx_data       (phy_tx_data[511:448]),
    .rx_share          (quad_rx_share[1023:896]),
    .rx_share_valid    (quad_rx_share_valid[7]),
    .rx_share_payload  (quad_rx_share_payload[7]),
    .rx_crc_partial    (quad_rx_crc_partial[255:224]),
    .rx_write_index    (quad_rx_write_index),
    .rx_read           (quad_rx_read),
    .rx_read_index     (quad_rx_read_index),
    .rx_read_data      (quad_rx_read_data[1023:896]),
    .rx_read_valid     (quad_rx_read_valid[7]),
    .train_search      (train_search),
    .train_hunt        (train_hunt),
    .train_align       (train_align),
    .train_found       (quad_train_found[7]),
    .train_mark        (quad_train_mark[7]),
    .train_ready       (quad_train_ready[7]),
    .train_end         (quad_train_end[7]),
    .tx_data           (quad_tx_data[511:448]),
    .tx_valid          (quad_tx_valid),
    .tx_payload        (quad_tx_payload),
    .tx_beat           (quad_tx_beat),
    .tx_store          (quad_tx_store),
    .tx_replay         (quad_tx_replay),
    .tx_index          (quad_tx_index),
    .tx_train          (quad_tx_train),
    .tx_train_position (quad_tx_train_position),
    .tx_train_status   (quad_tx_train_status)
  );

  // Transmit
  fsb_tx u_tx (
    .link_clk               (link_clk),
    .link_reset_n           (link_reset_n),
    .test_mode              (test_mode),
    .fab_tx_a_valid         (fab_tx_a_valid),
    .fab_tx_a_ready         (fab_tx_a_ready),
    .fab_tx_a_cmd           (fab_tx_a_cmd),
    .fab_tx_b_valid         (fab_tx_b_valid),
    .fab_tx_b_ready         (fab_tx_b_ready),
    .fab_tx_b_cmd           (fab_tx_b_cmd),
    .fab_tx_c_valid         (fab_tx_c_valid),
    .fab_tx_c_ready         (fab_tx_c_ready),
    .fab_tx_c_cmd           (fab_tx_c_cmd),
    .fab_tx_c_has_data      (fab_tx_c_has_data),
    .fab_tx_c_data          (fab_tx_c_data),
    .fab_tx_d_valid         (fab_tx_d_valid),
    .fab_tx_d_ready         (fab_tx_d_ready),
    .fab_tx_d_cmd           (fab_tx_d_cmd),
    .fab_tx_d_has_data      (fab_tx_d_has_data),
    .fab_tx_d_data          (fab_tx_d_data),
    .fab_tx_e_valid         (fab_tx_e_valid),
    .fab_tx_e_ready         (fab_tx_e_ready),
    .fab_tx_e_cmd           (fab_tx_e_cmd),
    .quad_tx_data           (quad_tx_data),
    .quad_tx_valid          (quad_tx_valid),
    .quad_tx_payload        (quad_tx_payload),
    .quad_tx_beat           (quad_tx_beat),
    .quad_tx_store          (quad_tx_store),
    .quad_tx_replay         (quad_tx_replay),
    .quad_tx_train          (quad_tx_train),
    .quad_tx_index          (quad_tx_index),
    .quad_tx_train_position (quad_tx_train_position),
    .quad_tx_train_status   (quad_tx_train_status),
    .train_send             (train_send),
    .train_finish           (train_finish),
    .train_status           (train_status),
    .tx_up                  (tx_up),
    .replay_started         (replay_started),
    .peer_ack               (peer_ack),
    .local_ack              (local_ack),
    .peer_nak               (peer_nak),
    .local_nak              (local_nak),
    .peer_credit            (peer_credit),
    .local_credit           (local_credit)
  );

  // Receive
  fsb_rx u_rx (
    .link_clk              (link_clk),
    .link_reset_n          (link_reset_n),
    .test_mode             (test_mode),
    .quad_rx_share         (quad_rx_share),
    .quad_rx_read_data     (quad_rx_read_data),
    .quad_rx_share_valid   (quad_rx_share_valid),
    .quad_rx_share_payload (quad_rx_share_payload),
    .quad_rx_read_valid    (quad_rx_read_valid),
    .quad_rx_crc_partial   (quad_rx_crc_partial),
    .quad_rx_write_index   (quad_rx_write_index),
    .quad_rx_read_index    (quad_rx_read_index),
    .quad_rx_read          (quad_rx_read),
    .fab_rx_a_valid        (fab_rx_a_valid),
    .fab_rx_a_ready        (fab_rx_a_ready),
    .fab_rx_a_cmd          (fab_rx_a_cmd),
    .fab_rx_b_valid        (fab_rx_b_valid),
    .fab_rx_b_ready        (fab_rx_b_ready),
    .fab_rx_b_cmd          (fab_rx_b_cmd),
    .fab_rx_c_valid        (fab_rx_c_valid),
    .fab_rx_c_ready        (fab_rx_c_ready),
    .fab_rx_c_cmd          (fab_rx_c_cmd),
    .fab_rx_c_has_data     (fab_rx_c_has_data),
    .fab_rx_c_data         (fab_rx_c_data),
    .fab_rx_d_valid        (fab_rx_d_valid),
    .fab_rx_d_ready        (fab_rx_d_ready),
    .fab_rx_d_cmd          (fab_rx_d_cmd),
    .fab_rx_d_has_data     (fab_rx_d_has_data),
    .fab_rx_d_data         (fab_rx_d_data),
    .fab_rx_e_valid        (fab_rx_e_valid),
    .fab_rx_e_ready        (fab_rx_e_ready),
    .fab_rx_e_cmd          (fab_rx_e_cmd),
    .rx_enable             (rx_enable),
    .tx_up                 (tx_up),
    .pool                  (pool),
    .peer_ack              (peer_ack),
    .local_ack             (local_ack),
    .peer_nak              (peer_nak),
    .local_nak             (local_nak),
    .peer_credit           (peer_credit),
    .local_credit          (local_credit),
    .crc_error             (crc_error),
    .nak_issued            (nak_issued),
    .hunt_request          (hunt_request),
    .retrain_request       (retrain_request)
  );

  // Training
  fsb_train u_train (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .test_mode        (test_mode),
    .quad_train_found (quad_train_found),
    .quad_train_mark  (quad_train_mark),
    .quad_train_ready (quad_train_ready),
    .quad_train_end   (quad_train_end),
    .train_search     (train_search),
    .train_hunt       (train_hunt),
    .train_align      (train_align),
    .train_send       (train_send),
    .train_finish     (train_finish),
    .train_status     (train_status),
    .rx_enable        (rx_enable),
    .tx_up            (tx_up),
    .hunt_request     (hunt_request),
    .retrain_request  (retrain_request),
    .link_enable      (link_enable),
    .retrain          (retrain),
    .rx_aligned       (rx_aligned),
    .rx_up            (rx_up),
    .link_up          (link_up),
    .retrain_count    (retrain_count)
  );

  // Registers
  fsb_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .link_enable    (link_enable),
    .retrain        (retrain),
    .pool           (pool),
    .rx_aligned     (rx_aligned),
    .rx_up          (rx_up),
    .tx_up          (tx_up),
    .link_up        (link_up),
    .crc_error      (crc_error),
    .nak_issued     (nak_issued),
    .replay_started (replay_started),
    .retrain_count  (retrain_count)
  );

endmodule
