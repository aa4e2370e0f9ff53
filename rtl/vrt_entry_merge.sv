module vrt_entry_merge (
  input  logic [27:0] entry,
  input  logic [27:0] update,
  output logic [27:0] merged
);

  logic [26:0] entry_key;
  logic [26:0] update_key;
  logic        update_wins;

  // valid, class, lower mismatch, forward field, lower vector code
  assign entry_key = {entry[26] | entry[27], entry[24], ~entry[23:16], entry[25], ~entry[15:0]};
  assign update_key = {update[26] | update[27], update[24], ~update[23:16], update[25], ~update[15:0]};

  // a tie on every key means equal entries, so the order of arrival is free
  assign update_wins = update_key > entry_key;

  assign merged[25:0] = update_wins ? update[25:0] : entry[25:0];
  assign merged[27:26] = entry[27:26] | update[27:26];

endmodule
