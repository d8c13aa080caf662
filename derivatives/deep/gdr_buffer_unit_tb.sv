`timescale 1ns/1ps
// Event buffer unit testbench

module gdr_buffer_unit_tb;

  // Release 1.7's sizes, written out so that a shallower buffer fails
  localparam int ENTRIES = 512;
  localparam int QUEUE_ENTRIES = 8;
  localparam int EVENT_WORDS = 128;
  localparam int WRAP_WORDS = 4 * 1024 + 100;

  // Clock and cycle count
  real period_ns = 13.333;
  real high_ns = 6.666;
  real low_ns = 6.667;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  // Ports
  logic rst_n = 1'b0;
  logic write_enable = 1'b0;
  logic event_close = 1'b0;
  logic [7:0] event_number = '0;
  logic [63:0] write_data = '0;
  logic read_enable = 1'b0;
  logic [8:0] read_address = '0;
  logic end_pop = 1'b0;
  wire [9:0] write_pointer;
  wire buffer_room;
  wire end_valid;
  wire [8:0] end_limit;
  wire [7:0] end_event;
  wire [63:0] read_data;

  gdr_event_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_enable (write_enable),
    .event_close  (event_close),
    .event_number (event_number),
    .read_enable  (read_enable),
    .end_pop      (end_pop),
    .write_pointer(write_pointer),
    .buffer_room  (buffer_room),
    .end_valid    (end_valid),
    .end_limit    (end_limit),
    .end_event    (end_event)
  );

  gdr_event_ram u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_pointer[8:0]),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Failure reporting
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (first_error == "") first_error = message;
    if (errors >= 12) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  // Clock generator
  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      cycle++;
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run still going after %0d cycles", watchdog_cycles);
        $finish;
      end
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Buffer model. Words and events are counted from the reset on, so a count modulo 512 is an
  // address.
  typedef struct {
    longint limit;
    logic [7:0] number;
  } end_entry_t;

  longint written = 0;
  longint taken = 0;
  end_entry_t end_queue[$];
  logic [63:0] stored [longint];
  bit check_read = 0;
  longint check_index = 0;
  int reads_checked = 0;

  function automatic longint free_entries();
    return ENTRIES - (written - taken);
  endfunction

  function automatic bit room_expected();
    return free_entries() >= EVENT_WORDS && end_queue.size() < QUEUE_ENTRIES;
  endfunction

  // Fitter beats that the writer sends, one a cycle
  typedef struct {
    bit word;
    bit eoe;
    bit first;
  } beat_t;

  beat_t beats[$];
  bit event_admitted = 0;
  int number = 0;
  int admitted = 0;
  int dropped = 0;
  int read_percent = 0;
  int pop_percent = 0;

  // Step the model at every rising edge with the inputs that the edge samples, then drive the
  // next inputs from registers as the sector input and the replay do. The writer admits an
  // event at its first word by the model's room in that cycle, which the checks hold equal to
  // buffer_room. The reader takes a word from the edge after its write, and pops an event's
  // entry once all its words are read.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written = 0;
      taken = 0;
      end_queue.delete();
      stored.delete();
      check_read = 0;
      write_enable <= 1'b0;
      event_close <= 1'b0;
      read_enable <= 1'b0;
      end_pop <= 1'b0;
    end else begin
      // Check the previous edge's read before the macro's output goes unknown
      if (check_read) begin
        if (read_data !== stored[check_index])
          fail($sformatf("word %0d read from address %0d is %h, expected %h", check_index, check_index % ENTRIES,
                         read_data, stored[check_index]));
        stored.delete(check_index);
        reads_checked++;
      end
      check_read = read_enable;
      check_index = taken;

      // Step the model
      if (event_close) end_queue.push_back('{written + longint'(write_enable), event_number});
      if (end_pop) void'(end_queue.pop_front());
      if (write_enable) begin
        stored[written] = write_data;
        written++;
      end
      if (read_enable) taken++;

      // Next read and pop
      read_enable <= written > taken && int'($urandom_range(1, 100)) <= read_percent;
      read_address <= 9'(taken % ENTRIES);
      end_pop <= end_queue.size() != 0 && taken >= end_queue[0].limit && int'($urandom_range(1, 100)) <= pop_percent;

      // Next beat
      if (beats.size() != 0) begin
        beat_t beat;
        beat = beats.pop_front();
        if (beat.first) begin
          event_admitted = room_expected();
          if (event_admitted) admitted++;
          else dropped++;
        end
        write_enable <= beat.word && event_admitted;
        event_close <= beat.eoe && event_admitted;
        event_number <= 8'(number);
        if (beat.eoe) number++;
      end else begin
        write_enable <= 1'b0;
        event_close <= 1'b0;
      end
      write_data <= {$urandom, $urandom};
    end
  end

  // Check the outputs in the high phase, after the edge
  always @(posedge clk) begin
    #(high_ns / 2.0);
    if (rst_n) begin
      if ($isunknown({buffer_room, end_valid, write_pointer[8:0]})) begin
        fail($sformatf("buffer_room %b, end_valid %b or write_pointer %b has X or Z", buffer_room, end_valid,
                       write_pointer));
      end else begin
        if (buffer_room !== room_expected())
          fail($sformatf("buffer_room is %0d with %0d entries free and %0d queued, expected %0d", buffer_room,
                         free_entries(), end_queue.size(), room_expected()));
        if (write_pointer[8:0] !== 9'(written % ENTRIES))
          fail($sformatf("write address %0d after %0d words, expected %0d", write_pointer[8:0], written,
                         written % ENTRIES));
        if (end_valid !== (end_queue.size() != 0))
          fail($sformatf("end_valid is %0d with %0d events queued", end_valid, end_queue.size()));
        if (end_queue.size() != 0 && (end_limit !== 9'(end_queue[0].limit % ENTRIES)
                                      || end_event !== end_queue[0].number))
          fail($sformatf("head entry holds limit %0d and event %0d, expected %0d and %0d", end_limit, end_event,
                         end_queue[0].limit % ENTRIES, end_queue[0].number));
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Queue one event of length words, with its end-of-event on the last word or alone after it
  function automatic void push_event(int length, bit eoe_alone = 0);
    for (int index = 0; index < length; index++)
      beats.push_back('{1, !eoe_alone && index == length - 1, index == 0});
    if (eoe_alone) beats.push_back('{0, 1, length == 0});
  endfunction

  function automatic void push_idle(int count);
    repeat (count) beats.push_back('{0, 0, 0});
  endfunction

  // Send the queued beats and wait until the last one has been sampled
  task automatic send();
    while (beats.size() != 0) step();
    step(2);
  endtask

  task automatic expect_room(bit expected, string where);
    if (buffer_room !== expected)
      fail($sformatf("%s: buffer_room is %b, expected %0d", where, buffer_room, expected));
  endtask

  task automatic drain();
    int guard = 0;
    read_percent = 100;
    pop_percent = 100;
    while (written != taken || end_queue.size() != 0) begin
      step();
      guard++;
      if (guard > 4 * ENTRIES) begin
        fail("the buffer did not drain");
        break;
      end
    end
    read_percent = 0;
    pop_percent = 0;
    step(3);
  endtask

  // Three full events leave exactly 128 entries, and one word more leaves 127
  task automatic admission_cases();
    repeat (3) push_event(EVENT_WORDS);
    send();
    expect_room(1, "128 entries free");
    $display("[%0d] admission: %0d entries free, buffer_room %0d", cycle, free_entries(), buffer_room);
    push_event(1);
    send();
    expect_room(0, "127 entries free");
    $display("[%0d] admission: %0d entries free, buffer_room %0d", cycle, free_entries(), buffer_room);
    read_percent = 100;
    while (free_entries() < EVENT_WORDS) step();
    read_percent = 0;
    step(3);
    expect_room(1, "128 entries free after one read");
    drain();
  endtask

  // Eight short events fill the queue while the buffer has room
  task automatic queue_cases();
    for (int index = 0; index < QUEUE_ENTRIES; index++) begin
      push_event($urandom_range(1, 4), $urandom_range(0, 1));
      push_idle($urandom_range(0, 2));
    end
    send();
    expect_room(0, "queue full");
    $display("[%0d] queue: %0d events queued, %0d entries free, buffer_room %0d", cycle, end_queue.size(),
             free_entries(), buffer_room);
    push_event(2);
    send();
    if (dropped != 1) fail($sformatf("%0d events dropped with the queue full, expected 1", dropped));
    read_percent = 100;
    pop_percent = 100;
    while (end_queue.size() == QUEUE_ENTRIES) step();
    read_percent = 0;
    pop_percent = 0;
    step(3);
    expect_room(1, "one queue entry free");
    drain();
  endtask

  // Four full events fill every entry, and every word reads back
  task automatic fill_cases();
    repeat (ENTRIES / EVENT_WORDS) push_event(EVENT_WORDS);
    send();
    expect_room(0, "buffer full");
    if (free_entries() != 0) fail($sformatf("%0d entries free after four full events, expected 0", free_entries()));
    $display("[%0d] fill: %0d words buffered, write address %0d", cycle, written - taken, write_pointer[8:0]);
    read_percent = 70;
    pop_percent = 50;
    drain();
  endtask

  // Random events against a reader that stalls, until the pointers have wrapped several times
  task automatic wrap_cases();
    longint start;
    int phase;
    start = written;
    admitted = 0;
    dropped = 0;
    pop_percent = 60;
    phase = 0;
    while (written - start < WRAP_WORDS) begin
      read_percent = phase % 3 == 0 ? 5 : (phase % 3 == 1 ? 50 : 100);
      if ($urandom_range(0, 9) < 3) push_event(EVENT_WORDS, $urandom_range(0, 1));
      else push_event($urandom_range(1, EVENT_WORDS - 1), $urandom_range(0, 1));
      if ($urandom_range(0, 3) == 0) push_idle($urandom_range(1, 20));
      send();
      if ($urandom_range(0, 5) == 0) phase++;
    end
    drain();
    $display("[%0d] wrap: %0d words through the buffer, %0d times round its %0d entries, %0d events admitted and %0d dropped",
             cycle, written - start, (written - start) / ENTRIES, ENTRIES, admitted, dropped);
    if (dropped == 0) fail("no event was dropped in the random run");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_buffer_unit_tb: seed %0d, period %.3f ns", seed, period_ns);

    step(3);
    rst_n = 1'b1;
    step(2);

    admission_cases();
    queue_cases();
    fill_cases();
    wrap_cases();
    $display("[%0d] %0d words read back and checked", cycle, reads_checked);
    if (reads_checked != written) fail($sformatf("%0d of %0d words read back", reads_checked, written));
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
