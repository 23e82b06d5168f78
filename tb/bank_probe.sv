package bank_probe;

  typedef struct {
    longint unsigned cycle;
    logic [6:0]      address;
    logic [63:0]     data;
    logic [63:0]     mask;
  } write_record_t;

  longint unsigned cycle;
  write_record_t   writes [$];

  function automatic void record_write(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    write_record_t record;
    record.cycle = cycle;
    record.address = address;
    record.data = data;
    record.mask = mask;
    writes.push_back(record);
  endfunction

endpackage
