// Series ID hash, one 32-bit xorshift step cut into map fields.
module qt_hash (
    input  logic [31:0] series_id,
    output logic [1:0]  primary_bank,
    output logic [10:0] primary_row,
    output logic [5:0]  fingerprint,
    output logic [10:0] secondary_row
);

    logic [31:0] first_step;
    logic [31:0] second_step;
    logic [31:0] hash;

    assign first_step = series_id ^ (series_id << 13);
    assign second_step = first_step ^ (first_step >> 17);
    assign hash = second_step ^ (second_step << 5);

    assign primary_bank = hash[1:0];
    assign primary_row = hash[12:2];
    assign fingerprint = hash[18:13];
    assign secondary_row = hash[29:19];

endmodule
