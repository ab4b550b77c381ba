// Planted macro faults

// A fault holds one data bit of one word at a value on every read of that
// macro. +bist_faults=LANE:MACRO:ADDRESS:BIT:VALUE,... lists them, with
// macros numbered as bist_fail numbers them (window 0 to 7, original 8 to 11).
typedef struct {
  int lane;
  int macro;
  int address;
  int bit_index;
  int value;
} fault_t;

// Return the listed faults, and count every item that names no cell
function automatic int read_faults(ref fault_t faults [$]);
  string setting;
  string item;
  int bad;
  int start;
  fault_t fault;
  faults.delete();
  bad = 0;
  if (!$value$plusargs("bist_faults=%s", setting))
    return 0;
  start = 0;
  for (int index = 0; index <= setting.len(); index++) begin
    if (index < setting.len() && setting[index] != ",")
      continue;
    item = setting.substr(start, index - 1);
    start = index + 1;
    if ($sscanf(item, "%d:%d:%d:%d:%d", fault.lane, fault.macro, fault.address, fault.bit_index, fault.value) != 5
        || fault.lane < 0 || fault.lane > 7 || fault.macro < 0 || fault.macro > 11
        || fault.address < 0 || fault.address >= (fault.macro < 8 ? 128 : 32)
        || fault.bit_index < 0 || fault.bit_index >= (fault.macro < 8 ? 64 : 46)
        || !(fault.value inside {0, 1})) begin
      $display("MISS +bist_faults item '%s' is not LANE:MACRO:ADDRESS:BIT:VALUE of an existing cell", item);
      bad++;
    end else begin
      faults.push_back(fault);
    end
  end
  return bad;
endfunction
