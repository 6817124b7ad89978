// FP32 add and multiply pipe testbench

`timescale 1ns / 1ps

module fp_units_tb;

  localparam int ADD_LATENCY = 4;
  localparam int MUL_LATENCY = 4;
  localparam int SHOWN_MISMATCHES = 5;
  localparam int PROGRESS_STEP = 50000;
  localparam int DRAIN_CYCLES = 16;

  typedef struct packed {
    logic        subtract;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
  } vector_t;

  // Pipes under test
  logic        clk = 1'b0;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic        add_subtract = 1'b0;
  logic [31:0] add_result;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] mul_result;

  fp_add add_pipe (
    .clk      (clk),
    .a        (add_a),
    .b        (add_b),
    .subtract (add_subtract),
    .result   (add_result)
  );

  fp_mul mul_pipe (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b),
    .result (mul_result)
  );

  always #0.5 clk = ~clk;

  // Vectors and their classes
  vector_t add_vectors [$];
  vector_t mul_vectors [$];
  string   add_classes [$];
  string   mul_classes [$];
  int      add_mismatches = 0;
  int      mul_mismatches = 0;
  int      add_checked = 0;
  int      mul_checked = 0;
  int      add_class_vectors [string];
  int      add_class_mismatches [string];
  int      mul_class_vectors [string];
  int      mul_class_mismatches [string];

  // Stop at once on a bench fault
  // The calling process is held after $finish, which ends the run only at the end of the time step.
  task automatic stop_fail(input string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
    forever @(posedge clk);
  endtask

  // Read one vector file, skipping comment lines
  // Each line must print back exactly as read, because %h also takes x and z digits.
  task automatic load(input string path, input bit is_add);
    int      handle;
    int      line_number;
    int      fields;
    int      subtract;
    string   line;
    string   name;
    string   printed;
    vector_t vector;

    handle = $fopen(path, "r");
    if (handle == 0) stop_fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || (line.len() > 1 && line.substr(0, 1) == "//")) continue;
      subtract = 0;
      if (is_add) begin
        fields = $sscanf(line, "%s %d %h %h %h", name, subtract, vector.a, vector.b, vector.expected);
        printed = $sformatf("%s %0d %08h %08h %08h", name, subtract, vector.a, vector.b, vector.expected);
        if (fields != 5 || subtract > 1) printed = "";
      end else begin
        fields = $sscanf(line, "%s %h %h %h", name, vector.a, vector.b, vector.expected);
        printed = $sformatf("%s %08h %08h %08h", name, vector.a, vector.b, vector.expected);
        if (fields != 4) printed = "";
      end
      if (printed != line) stop_fail($sformatf("%s line %0d unparsed: %s", path, line_number, line));
      vector.subtract = subtract[0];
      if (is_add) begin
        add_vectors.push_back(vector);
        add_classes.push_back(name);
        if (!add_class_vectors.exists(name)) begin
          add_class_vectors[name] = 0;
          add_class_mismatches[name] = 0;
        end
        add_class_vectors[name]++;
      end else begin
        mul_vectors.push_back(vector);
        mul_classes.push_back(name);
        if (!mul_class_vectors.exists(name)) begin
          mul_class_vectors[name] = 0;
          mul_class_mismatches[name] = 0;
        end
        mul_class_vectors[name]++;
      end
    end
    $fclose(handle);
  endtask

  // Compare one result with its vector
  task automatic check_add(input int index);
    vector_t vector = add_vectors[index];
    add_checked++;
    if (add_result !== vector.expected) begin
      add_mismatches++;
      add_class_mismatches[add_classes[index]]++;
      if (add_mismatches <= SHOWN_MISMATCHES)
        $display("MISMATCH add %0d (%s): %08h %s %08h gave %08h, expected %08h", index, add_classes[index],
                 vector.a, vector.subtract ? "-" : "+", vector.b, add_result, vector.expected);
    end
  endtask

  task automatic check_mul(input int index);
    vector_t vector = mul_vectors[index];
    mul_checked++;
    if (mul_result !== vector.expected) begin
      mul_mismatches++;
      mul_class_mismatches[mul_classes[index]]++;
      if (mul_mismatches <= SHOWN_MISMATCHES)
        $display("MISMATCH mul %0d (%s): %08h x %08h gave %08h, expected %08h", index, mul_classes[index],
                 vector.a, vector.b, mul_result, vector.expected);
    end
  endtask

  // Watchdog
  longint cycle = 0;
  longint cycle_limit = 64'd1 << 40;

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) stop_fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
  end

  initial begin
    string  add_path;
    string  mul_path;
    int     add_count;
    int     mul_count;
    int     last;

    // Load both files
    if (!$value$plusargs("add_vectors=%s", add_path)) stop_fail("no +add_vectors=FILE");
    if (!$value$plusargs("mul_vectors=%s", mul_path)) stop_fail("no +mul_vectors=FILE");
    load(add_path, 1'b1);
    load(mul_path, 1'b0);
    $display("fp_units: %0d add and %0d multiply vectors loaded", add_vectors.size(), mul_vectors.size());
    if (add_vectors.size() == 0 || mul_vectors.size() == 0) stop_fail("a vector file holds no vectors");

    // Hold the file to the count the generator reported, so a cut file cannot pass
    if ($value$plusargs("add_count=%d", add_count) && add_count != add_vectors.size())
      stop_fail($sformatf("%0d add vectors expected, %0d read", add_count, add_vectors.size()));
    if ($value$plusargs("mul_count=%d", mul_count) && mul_count != mul_vectors.size())
      stop_fail($sformatf("%0d multiply vectors expected, %0d read", mul_count, mul_vectors.size()));

    last = add_vectors.size() > mul_vectors.size() ? add_vectors.size() : mul_vectors.size();
    cycle_limit = cycle + longint'(last) + DRAIN_CYCLES * 2;

    // Stream one vector per cycle into each pipe and check each result at the pipe's latency
    for (int step = 0; step < last + DRAIN_CYCLES; step++) begin
      @(negedge clk);
      if (step >= ADD_LATENCY && step - ADD_LATENCY < add_vectors.size()) check_add(step - ADD_LATENCY);
      if (step >= MUL_LATENCY && step - MUL_LATENCY < mul_vectors.size()) check_mul(step - MUL_LATENCY);
      if (step < add_vectors.size()) begin
        add_a        = add_vectors[step].a;
        add_b        = add_vectors[step].b;
        add_subtract = add_vectors[step].subtract;
      end
      if (step < mul_vectors.size()) begin
        mul_a = mul_vectors[step].a;
        mul_b = mul_vectors[step].b;
      end
      if (step > 0 && step % PROGRESS_STEP == 0)
        $display("fp_units: cycle %0d, %0d add and %0d multiply results checked, %0d mismatches", step,
                 add_checked, mul_checked, add_mismatches + mul_mismatches);
    end

    // Report each class, then the totals
    foreach (add_class_vectors[name])
      $display("fp_units: add class %s, %0d vectors, %0d mismatches", name, add_class_vectors[name],
               add_class_mismatches[name]);
    foreach (mul_class_vectors[name])
      $display("fp_units: mul class %s, %0d vectors, %0d mismatches", name, mul_class_vectors[name],
               mul_class_mismatches[name]);
    $display("fp_units: add %0d of %0d checked, %0d mismatches", add_checked, add_vectors.size(), add_mismatches);
    $display("fp_units: mul %0d of %0d checked, %0d mismatches", mul_checked, mul_vectors.size(), mul_mismatches);
    if (add_checked != add_vectors.size() || mul_checked != mul_vectors.size())
      stop_fail("not every vector was checked");
    if (add_mismatches + mul_mismatches != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
