  int swap_a = -1;
  int swap_b = -1;

  task automatic setup_pattern(output int shifts, output int stream);
    string path;
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $fatal(1, "shift: +shifts=N is missing");
    end
    if (!$value$plusargs("stream=%s", path)) begin
      $fatal(1, "shift: +stream=FILE is missing");
    end
    void'($value$plusargs("swap_a=%d", swap_a));
    void'($value$plusargs("swap_b=%d", swap_b));
    if (swap_a >= 0) begin
      $display("shift: fault injected, scan_in[%0d] and scan_in[%0d] swapped at the pins", swap_a, swap_b);
    end
    stream = $fopen(path, "w");
    if (stream == 0) begin
      $fatal(1, "shift: can't write %s", path);
    end
  endtask

  // walking one, then alternating, then a different pseudo-random stream on each chain
  function automatic logic [15:0] pattern(int n);
    logic [15:0] bits;
    logic [31:0] x;
    if (n < 16) begin
      return 16'd1 << n;
    end
    for (int i = 0; i < 16; i++) begin
      if (n < 48) begin
        bits[i] = (n + i) % 2;
      end else begin
        x = n * 32'h9E37_79B1 ^ (i + 1) * 32'h85EB_CA77;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B_3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A_2D39;
        x = x ^ (x >> 15);
        bits[i] = x[7];
      end
    end
    return bits;
  endfunction

  function automatic logic [15:0] applied(logic [15:0] intended);
    logic [15:0] bits = intended;
    if (swap_a >= 0) begin
      bits[swap_a] = intended[swap_b];
      bits[swap_b] = intended[swap_a];
    end
    return bits;
  endfunction

  task automatic record(int stream, int n, logic [15:0] intended, logic [15:0] strobed,
                        logic [15:0] taps [4]);
    $fwrite(stream, "%0d %b %b %b %b %b %b\n", n, intended, strobed, taps[0], taps[1], taps[2], taps[3]);
  endtask
