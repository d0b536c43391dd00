module stream_sink #(
  parameter int DEPTH = 512
) (
  input  logic        clk,
  input  longint      core_cycle,
  input  logic [31:0] tdata,
  input  logic [5:0]  tuser,
  input  logic        tvalid,
  output logic        tready
);

  localparam int LOOKAHEAD = 24;

  // expected samples of each context, context-major
  logic [31:0] expected [64*DEPTH];
  logic [15:0] expected_count [64];
  logic [7:0]  expected_window [64*DEPTH];

  // arrival of each model sample since the last rewind, -1 for none
  longint arrival [64*DEPTH];
  bit     throttled;
  int     ready_every;

  int     position [64];
  int     context_errors [64];
  int     mismatches;
  bit     tolerating;
  int     tolerated;
  longint first_tolerated;
  int     skipped;
  int     ambiguous;
  int     overruns;
  int     protocol_errors;
  int     total;
  longint last_transfer;
  bit     checking;
  bit     allow_drops;
  int     ready_percent;
  bit     stalled;
  bit     monitoring;

  logic        held_valid;
  logic [31:0] held_data;
  logic [5:0]  held_user;

  // window and carrier of the last sample that matched the model
  int          order_window;
  int          order_carrier;

  initial begin
    tready = 1'b1;
    checking = 1'b0;
    allow_drops = 1'b0;
    ready_percent = 100;
    stalled = 1'b0;
    monitoring = 1'b0;
    mismatches = 0;
    tolerating = 1'b0;
    tolerated = 0;
    first_tolerated = -1;
    skipped = 0;
    ambiguous = 0;
    overruns = 0;
    protocol_errors = 0;
    total = 0;
    last_transfer = -1;
    held_valid = 1'b0;
    throttled = 1'b0;
    ready_every = 0;
    order_window = -1;
    order_carrier = 0;
    for (int index = 0; index < 64 * DEPTH; index++)
      arrival[index] = -1;
    for (int context_index = 0; context_index < 64; context_index++) begin
      position[context_index] = 0;
      context_errors[context_index] = 0;
      expected_count[context_index] = '0;
    end
  end

  task automatic load(input string samples_file, input string counts_file, input string windows_file);
    $readmemh(samples_file, expected);
    $readmemh(counts_file, expected_count);
    $readmemh(windows_file, expected_window);
  endtask

  // the next sample of every context is the model's first again
  task automatic rewind();
    for (int context_index = 0; context_index < 64; context_index++)
      position[context_index] = 0;
    for (int index = 0; index < 64 * DEPTH; index++)
      arrival[index] = -1;
    throttled = 1'b0;
    order_window = -1;
  endtask

  // first and last arrival of the samples of one model window, -1 when none arrived
  function automatic longint window_first(input int window);
    longint first;
    first = -1;
    for (int index = 0; index < 64 * DEPTH; index++)
      if (expected_window[index] == 8'(window) && arrival[index] >= 0 && (first < 0 || arrival[index] < first))
        first = arrival[index];
    return first;
  endfunction

  function automatic longint window_last(input int window);
    longint last;
    last = -1;
    for (int index = 0; index < 64 * DEPTH; index++)
      if (expected_window[index] == 8'(window) && arrival[index] > last)
        last = arrival[index];
    return last;
  endfunction

  // samples of one model window, and how many of them have arrived
  function automatic int window_count(input int window);
    int count;
    count = 0;
    for (int index = 0; index < 64 * DEPTH; index++)
      if (expected_window[index] == 8'(window))
        count++;
    return count;
  endfunction

  function automatic int window_arrived(input int window);
    int count;
    count = 0;
    for (int index = 0; index < 64 * DEPTH; index++)
      if (expected_window[index] == 8'(window) && arrival[index] >= 0)
        count++;
    return count;
  endfunction

  // place of a model sample among its context's samples of the same window
  function automatic int window_ordinal(input int index);
    int ordinal;
    ordinal = 0;
    while ((index - ordinal) % DEPTH > 0 && expected_window[index - ordinal - 1] == expected_window[index])
      ordinal++;
    return ordinal;
  endfunction

  // a sample equal to a neighbour of its context cannot be told apart from it when one is dropped
  function automatic bit distinct(input int index);
    if (index % DEPTH > 0 && expected[index - 1] === expected[index])
      return 1'b0;
    if (index % DEPTH + 1 < int'(expected_count[index / DEPTH]) && expected[index + 1] === expected[index])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic string name_of(input int context_index);
    return $sformatf("antenna %0d carrier %0d", context_index / 32, context_index % 32);
  endfunction

  // tready changes and the stream is read on falling edges, so a transfer seen here happens on
  // the next rising edge
  always @(negedge clk) begin
    int context_index;

    if (stalled)
      tready = 1'b0;
    else if (ready_every > 0)
      tready = (core_cycle % ready_every == 0);
    else if (ready_percent >= 100)
      tready = 1'b1;
    else
      tready = ($urandom_range(99) < ready_percent);
    if (!tready)
      throttled = 1'b1;

    // a stalled transfer holds its payload
    if (!monitoring) begin
      held_valid = 1'b0;
    end else if (held_valid && !tvalid) begin
      protocol_errors++;
      if (protocol_errors <= 4)
        $display("ERROR stream: tvalid fell at cycle %0d before tready", core_cycle);
    end else if (held_valid && (tdata !== held_data || tuser !== held_user)) begin
      protocol_errors++;
      if (protocol_errors <= 4)
        $display("ERROR stream: payload changed at cycle %0d while stalled", core_cycle);
    end

    if (monitoring && tvalid && tready) begin
      context_index = int'(tuser);
      total++;
      last_transfer = core_cycle + 1;
      if (checking) begin
        int  found;
        int  limit;
        found = -1;
        limit = allow_drops ? LOOKAHEAD : 1;
        for (int ahead = 0; ahead < limit; ahead++) begin
          int index;
          index = position[context_index] + ahead;
          if (index < int'(expected_count[context_index]) &&
              expected[context_index * DEPTH + index] === tdata) begin
            found = ahead;
            break;
          end
        end
        if (position[context_index] >= int'(expected_count[context_index])) begin
          overruns++;
          if (overruns <= 4)
            $display("ERROR stream: %s sample %0d at cycle %0d is beyond the model's %0d samples",
                     name_of(context_index), position[context_index], core_cycle, expected_count[context_index]);
        end else if (found < 0 && tolerating) begin
          // a run that expects wrong samples only notes when the first one left
          if (tolerated == 0)
            first_tolerated = core_cycle + 1;
          tolerated++;
          position[context_index]++;
        end else if (found < 0) begin
          mismatches++;
          context_errors[context_index]++;
          if (mismatches <= 8)
            $display("ERROR stream: %s sample %0d at cycle %0d is %08h, model %08h",
                     name_of(context_index), position[context_index], core_cycle, tdata,
                     expected[context_index * DEPTH + position[context_index]]);
          position[context_index]++;
        end else begin
          // a drop inside a run of equal samples (a saturated stretch) cannot be seen
          if (allow_drops && position[context_index] + found + 1 < int'(expected_count[context_index]) &&
              expected[context_index * DEPTH + position[context_index] + found + 1] === tdata)
            ambiguous++;
          skipped += found;
          position[context_index] += found + 1;
          arrival[context_index * DEPTH + position[context_index] - 1] = core_cycle + 1;

          // within a window the carriers leave in order 0 to 31
          if (int'(expected_window[context_index * DEPTH + position[context_index] - 1]) == order_window &&
              context_index % 32 < order_carrier) begin
            protocol_errors++;
            if (protocol_errors <= 4)
              $display("ERROR stream: %s at cycle %0d after carrier %0d of the same window",
                       name_of(context_index), core_cycle, order_carrier);
          end
          order_window = int'(expected_window[context_index * DEPTH + position[context_index] - 1]);
          order_carrier = context_index % 32;
        end
      end
    end

    held_valid = tvalid && !tready;
    held_data = tdata;
    held_user = tuser;
  end

endmodule
