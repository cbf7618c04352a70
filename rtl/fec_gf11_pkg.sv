// Arithmetic in GF(2^11) with the field polynomial x^11 + x^2 + 1.
package fec_gf11_pkg;

  // MULTIPLY BY ALPHA
  function automatic logic [10:0] gf11_times_alpha(input logic [10:0] value);
    logic [10:0] result;
    result = {value[9:0], 1'b0};
    result[0] = value[10];
    result[2] = value[1] ^ value[10];
    return result;
  endfunction

  // GENERAL MULTIPLIER
  // The 21 product coefficients are balanced XOR trees, then the upper ten
  // fold back through x^11 = x^2 + 1.
  function automatic logic [10:0] gf11_mul(input logic [10:0] a, input logic [10:0] b);
    logic [20:0] product;
    logic [10:0] result;

    for (int k = 0; k < 21; k++) begin
      logic [10:0] terms;
      for (int i = 0; i < 11; i++)
        terms[i] = (k - i >= 0 && k - i < 11) ? (a[i] & b[(k - i) % 11]) : 1'b0;
      product[k] = ^terms;
    end

    result = product[10:0];
    result[9:0] = result[9:0] ^ product[20:11];
    result[10:2] = result[10:2] ^ product[19:11];
    result[0] = result[0] ^ product[20];
    result[2] = result[2] ^ product[20];
    return result;
  endfunction

  // POWERS OF ALPHA
  // Shift-and-add products keep the constant evaluation short.
  function automatic logic [10:0] gf11_mul_serial(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] result;
    logic [10:0] shifted;

    result = '0;
    shifted = a;
    for (int i = 0; i < 11; i++) begin
      if (b[i])
        result = result ^ shifted;
      shifted = gf11_times_alpha(shifted);
    end
    return result;
  endfunction

  function automatic logic [10:0] gf11_power(input int exponent);
    logic [10:0] result;
    logic [10:0] base;
    int reduced;

    reduced = exponent % 2047;
    if (reduced < 0)
      reduced = reduced + 2047;
    result = 11'd1;
    base = 11'd2;
    for (int k = 0; k < 11; k++) begin
      if (reduced[k])
        result = gf11_mul_serial(result, base);
      base = gf11_mul_serial(base, base);
    end
    return result;
  endfunction

  // CONSTANT MULTIPLIERS AS MATRICES
  // Row m holds the input bits that feed output bit m. The rows are built in a
  // flat vector because Icarus cannot write a packed array element with two
  // variable indices in a constant function.
  function automatic logic [10:0][10:0] gf11_matrix(input logic [10:0] constant);
    logic [120:0] rows;
    logic [10:0] column;

    column = constant;
    for (int i = 0; i < 11; i++) begin
      for (int m = 0; m < 11; m++)
        rows[11 * m + i] = column[m];
      column = gf11_times_alpha(column);
    end
    return rows;
  endfunction

  // Squaring applied k times, which is linear
  function automatic logic [10:0][10:0] gf11_frobenius(input int times);
    logic [120:0] rows;
    logic [10:0] column;

    for (int i = 0; i < 11; i++) begin
      column = gf11_power(i << times);
      for (int m = 0; m < 11; m++)
        rows[11 * m + i] = column[m];
    end
    return rows;
  endfunction

  function automatic logic [10:0] gf11_apply(input logic [10:0] value, input logic [10:0][10:0] rows);
    logic [10:0] result;

    for (int m = 0; m < 11; m++)
      result[m] = ^(value & rows[m]);
    return result;
  endfunction

endpackage
