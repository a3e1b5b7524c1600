# Clear release 1.0's candidate ready with the tile's reset pin as well, as the
# RTL does now, so that both releases differ only in their clock gates
/^module tile_cand_skid/,/^endmodule/{
  /^  input  logic                  reset_n,$/a\
  input  logic                  reset_early_n,
  s/^      cand_ready <= !(skid_valid_next && in_valid_next);$/      cand_ready <= reset_early_n \&\& !(skid_valid_next \&\& in_valid_next);/
}
/^  tile_cand_skid[_1v0]* u_cand_skid (/,/^  );/{
  /^    \.reset_n      (reset_n),$/a\
    .reset_early_n (rst_n),
}
