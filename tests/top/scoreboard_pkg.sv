`timescale 1ps / 1ps

// What the testbench expects of every block it offers, and what it has seen of it.
package scoreboard_pkg;
  import block_case_pkg::*;

  typedef enum int {
    EXPECT_EMIT,
    EXPECT_DISCARD,
    EXPECT_NOT_EMITTED,
    EXPECT_ANY
  } expectation_t;

  class block_entry;
    int unsigned     link;
    int unsigned     sequence_number;
    block_case       source;
    expectation_t    expectation = EXPECT_EMIT;
    int              discard_codes[$];
    bit              descriptor_sent;
    bit              key_sent;
    bit              seed_sent;
    int              host_accepted = 0;
    int              port_a_accepted = 0;
    int              host_reports = 0;
    int              port_a_reports = 0;
    int              host_code = -1;
    int              port_a_code = -1;
    int              emitted = 0;
    int              copies = 1;
    int              acceptances = 1;
    logic [31:0]     first_copy[$];
    bit              emitted_good;
    bit              emitting;
    logic [31:0]     output_words[$];
    longint unsigned first_frame_time;
    longint unsigned last_key_time;
    longint unsigned emit_start_time;
    longint unsigned emit_done_time;

    function new(input int unsigned link_number, input int unsigned block_sequence,
                 input block_case block);
      link = link_number;
      sequence_number = block_sequence;
      source = block;
    endfunction

    function automatic string name();
      return $sformatf("(%0d, %0d)", link, sequence_number);
    endfunction

    function automatic bit code_allowed(input int code);
      foreach (discard_codes[i])
        if (discard_codes[i] == code)
          return 1'b1;
      return discard_codes.size() == 0;
    endfunction
  endclass

  function automatic longint unsigned block_key(input int unsigned link, input int unsigned sequence_number);
    return {longint'(link), 32'(sequence_number)};
  endfunction

  // smallest factor with floor(n f / 2^31) = m
  function automatic logic [31:0] factor_for(input int unsigned n, input int unsigned m);
    logic [63:0] scaled = {32'(m), 31'b0};
    return 32'((scaled + 64'(n) - 1) / 64'(n));
  endfunction

endpackage
