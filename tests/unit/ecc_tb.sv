`timescale 1ns/1ps

module ecc_tb;

  logic [63:0] enc_data;
  logic [7:0]  enc_check;
  logic [63:0] dec_data;
  logic [7:0]  dec_check;
  logic [63:0] dec_data_out;
  logic        dec_corrected;
  logic        dec_uncorrectable;

  int errors = 0;
  logic [7:0] column [72];

  tm_ecc_encode u_encode (
    .data  (enc_data),
    .check (enc_check)
  );

  tm_ecc_decode u_decode (
    .data          (dec_data),
    .check         (dec_check),
    .data_out      (dec_data_out),
    .corrected     (dec_corrected),
    .uncorrectable (dec_uncorrectable)
  );

  // columns from the definition, check bits in 64..71
  function automatic void build_columns();
    int n3 = 0;
    int n5 = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3 && n3 < 56) begin
        column[n3] = 8'(v);
        n3++;
      end
      if ($countones(v) == 5 && n5 < 8) begin
        column[56 + n5] = 8'(v);
        n5++;
      end
    end
    for (int j = 0; j < 8; j++) begin
      column[64 + j] = 8'(1 << j);
    end
  endfunction

  function automatic logic [7:0] expected_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check = check ^ column[i];
      end
    end
    return check;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %s", what);
    end
  endtask

  task automatic encode(logic [63:0] data, output logic [7:0] check);
    enc_data = data;
    #1;
    check = enc_check;
  endtask

  // decode a 72-bit word and compare with the expected outcome
  task automatic decode(logic [63:0] data, logic [7:0] check, logic [63:0] want_data, logic want_corrected, logic want_uncorrectable, string what);
    dec_data = data;
    dec_check = check;
    #1;
    if (dec_data_out !== want_data || dec_corrected !== want_corrected || dec_uncorrectable !== want_uncorrectable) begin
      fail($sformatf("%s: data %h check %h gave %h c%b u%b, want %h c%b u%b", what, data, check, dec_data_out, dec_corrected, dec_uncorrectable, want_data, want_corrected, want_uncorrectable));
    end
  endtask

  logic [63:0] words [8];

  initial begin
    logic [7:0] check;
    logic [7:0] syndrome;
    logic [71:0] code;
    logic [71:0] bad;
    int seed;

    build_columns();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // encoder columns, one data bit at a time
    for (int i = 0; i < 64; i++) begin
      encode(64'd1 << i, check);
      if (check !== column[i]) begin
        fail($sformatf("column of data bit %0d is %h, want %h", i, check, column[i]));
      end
    end

    // encoder on random and corner words
    words[0] = '0;
    words[1] = '1;
    words[2] = 64'h5555_5555_5555_5555;
    words[3] = 64'hAAAA_AAAA_AAAA_AAAA;
    for (int w = 4; w < 8; w++) begin
      words[w] = {$urandom(), $urandom()};
    end
    for (int n = 0; n < 2000; n++) begin
      logic [63:0] data;
      data = {$urandom(), $urandom()};
      encode(data, check);
      if (check !== expected_check(data)) begin
        fail($sformatf("check of %h is %h, want %h", data, check, expected_check(data)));
      end
    end

    for (int w = 0; w < 8; w++) begin
      encode(words[w], check);
      code = {check, words[w]};

      // clean word
      decode(code[63:0], code[71:64], words[w], 1'b0, 1'b0, "clean");

      // every single-bit error
      for (int i = 0; i < 72; i++) begin
        bad = code ^ (72'd1 << i);
        decode(bad[63:0], bad[71:64], words[w], 1'b1, 1'b0, $sformatf("single error at %0d", i));
      end

      // every double-bit error
      for (int i = 0; i < 72; i++) begin
        for (int k = i + 1; k < 72; k++) begin
          bad = code ^ (72'd1 << i) ^ (72'd1 << k);
          decode(bad[63:0], bad[71:64], bad[63:0], 1'b0, 1'b1, $sformatf("double error at %0d and %0d", i, k));
        end
      end
    end

    // every syndrome on a random word
    for (int s = 0; s < 256; s++) begin
      int position;
      position = -1;
      syndrome = 8'(s);
      for (int i = 0; i < 72; i++) begin
        if (column[i] == syndrome) begin
          position = i;
        end
      end
      code = {expected_check(words[7]) ^ syndrome, words[7]};
      if (s == 0) begin
        decode(code[63:0], code[71:64], words[7], 1'b0, 1'b0, "syndrome 0");
      end else if (position >= 64) begin
        decode(code[63:0], code[71:64], words[7], 1'b1, 1'b0, $sformatf("syndrome %h", syndrome));
      end else if (position >= 0) begin
        decode(code[63:0], code[71:64], words[7] ^ (64'd1 << position), 1'b1, 1'b0, $sformatf("syndrome %h", syndrome));
      end else begin
        decode(code[63:0], code[71:64], words[7], 1'b0, 1'b1, $sformatf("syndrome %h", syndrome));
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS ecc");
    end else begin
      $error("UNIT FAIL ecc: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
