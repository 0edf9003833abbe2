  // AHB-LITE MASTER
  // One engine steps at every hclk falling edge. It presents queued transfers back to back, with the next
  // address phase during the current data phase as AHB-Lite allows, and it drives hresetn. hclk cycle
  // numbers count rising edges, as on the clk side.
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_LOST = 2;                     // abandoned by a fabric reset
  localparam int AHB_ANY = 3;
  localparam int AHB_SLOTS = 1024;
  localparam int AHB_WAIT_LIMIT = 200;             // hclk cycles of one data phase
  localparam int FABRIC_RESET_CYCLES = 4;          // minimum hresetn low time

  localparam logic [31:0] REG_ID         = 32'h000;
  localparam logic [31:0] REG_CTRL       = 32'h004;
  localparam logic [31:0] REG_SEGMENTS   = 32'h008;
  localparam logic [31:0] REG_TARGET     = 32'h00C;
  localparam logic [31:0] REG_LEAK       = 32'h010;
  localparam logic [31:0] REG_VREF       = 32'h014;
  localparam logic [31:0] REG_DET_FLOOR  = 32'h018;
  localparam logic [31:0] REG_COV_INIT11 = 32'h01C;
  localparam logic [31:0] REG_COV_INIT22 = 32'h020;
  localparam logic [31:0] REG_COV_INIT12 = 32'h024;
  localparam logic [31:0] REG_STATUS     = 32'h028;
  localparam logic [31:0] REG_ERROR      = 32'h02C;
  localparam logic [31:0] REG_REC_ADDR   = 32'h030;
  localparam logic [31:0] REG_REC_DATA0  = 32'h034;
  localparam logic [31:0] REG_REC_DATA1  = 32'h038;
  localparam logic [31:0] ID_VALUE       = 32'h5243_4231;

  typedef struct {
    int          id;
    bit          foreign;                        // address phase for another slave on the bus
    int          foreign_waits;
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [2:0]    size;
    bit [31:0]   addr;
    bit [31:0]   wdata;
    longint      not_before;                     // earliest hclk cycle of the address phase
    int          expect_resp;                    // checked when the transfer ends
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
  } ahb_item_t;

  ahb_item_t   ahb_queue[$];
  int          ahb_next_id = 0;
  bit          ahb_done [AHB_SLOTS];
  int          ahb_resp [AHB_SLOTS];
  logic [31:0] ahb_rdata [AHB_SLOTS];
  longint      ahb_taken_hcycle [AHB_SLOTS];
  longint      ahb_end_hcycle [AHB_SLOTS];
  int          ahb_transfers_done = 0;

  // bus ready: ours, or another slave's during its data phase
  logic foreign_phase = 1'b0;
  logic foreign_ready = 1'b1;
  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  // FABRIC RESET RECORDS
  longint fabric_fall_q[$] = '{1};
  longint fabric_rise_q[$] = '{NEVER};
  int     fabric_reset_request = 0;
  longint fabric_reset_not_before = 0;
  int     fabric_reset_hold = FABRIC_RESET_CYCLES;   // power-up reset

  // The front end is in reset from two edges after hresetn falls to two edges after it rises.
  function automatic bit fabric_quiet(longint n);
    for (int k = fabric_fall_q.size() - 1; k >= 0; k--) begin
      if (fabric_fall_q[k] + 1 <= n) return n <= fabric_rise_q[k] + 2;
    end
    return 1'b0;
  endfunction

  function automatic longint last_fabric_rise();
    return fabric_rise_q[fabric_rise_q.size() - 1];
  endfunction

  // ENGINE STATE
  bit          address_active = 1'b0;
  ahb_item_t   address_item;
  bit          data_active = 1'b0;
  ahb_item_t   data_item;
  int          data_cycles = 0;
  bit          data_error_first = 1'b0;
  logic        previous_bus_ready = 1'b1;
  logic        previous_resp = 1'b0;
  logic [31:0] previous_rdata = '0;

  function automatic void ahb_finish(input ahb_item_t item, input int resp, input logic [31:0] rdata);
    int slot = item.id % AHB_SLOTS;
    ahb_resp[slot] = resp;
    ahb_rdata[slot] = rdata;
    ahb_done[slot] = 1'b1;
    ahb_end_hcycle[slot] = hcycle;
    if (item.foreign || !item.sel || !item.trans[1]) return;
    ahb_transfers_done++;
    if (resp != AHB_LOST && item.expect_resp != AHB_ANY && resp != item.expect_resp) begin
      fail($sformatf("%0s %08h: %0s, expected %0s", item.write ? "write" : "read", item.addr,
                     resp_name(resp), resp_name(item.expect_resp)));
    end
    if (resp == AHB_OKAY && item.check_data && (rdata & item.expect_mask) !== (item.expect_data & item.expect_mask)) begin
      fail($sformatf("register %08h reads %08h, expected %08h under mask %08h", item.addr, rdata,
                     item.expect_data, item.expect_mask));
    end
    if (resp == AHB_OKAY && item.write && item.size == 3'b010) begin
      case (item.addr[11:0])
        REG_SEGMENTS[11:0]: begin
          if (item.wdata[6:0] >= 4 && item.wdata[6:0] <= 72 && item.wdata[1:0] == 2'b00) begin
            segments_register = int'(item.wdata[6:0]);
          end
        end
        REG_CTRL[11:0]: begin
          if (item.wdata[0]) begin
            forget_read();
            segments_active = segments_register;
          end
        end
        default: ;
      endcase
    end
  endfunction

  task automatic ahb_drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  task automatic ahb_step();
    longint n = hcycle;
    logic ready;
    logic resp;
    logic [31:0] rdata;
    logic bus_ready;

    // Both outputs must be known from the first edge after hresetn first rises, in resets too. The
    // response flags have no reset, so they may stay unknown while hresetn is low at power-up.
    if (n > fabric_rise_q[0] && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
    end

    // fabric reset: the master is reset with the bus and drops what it holds
    if (fabric_reset_request > 0 && fabric_reset_hold == 0 && n >= fabric_reset_not_before) begin
      hresetn <= 1'b0;
      fabric_fall_q.push_back(n);
      fabric_rise_q.push_back(NEVER);
      fabric_reset_hold = fabric_reset_request;
      fabric_reset_request = 0;
      if (data_active) ahb_finish(data_item, AHB_LOST, '0);
      if (address_active) ahb_finish(address_item, AHB_LOST, '0);
      data_active = 1'b0;
      address_active = 1'b0;
      foreign_phase <= 1'b0;
      previous_bus_ready = 1'b1;
      ahb_drive_idle();
      return;
    end
    if (fabric_reset_hold > 0) begin
      fabric_reset_hold--;
      if (fabric_reset_hold > 0) return;
      hresetn <= 1'b1;
      fabric_rise_q[fabric_rise_q.size() - 1] = n;
    end

    // what the rising edge n decided
    if (data_active && previous_bus_ready) begin
      ahb_finish(data_item, previous_resp ? AHB_ERROR : AHB_OKAY, previous_rdata);
      data_active = 1'b0;
    end
    if (address_active && previous_bus_ready) begin
      data_active = 1'b1;
      data_item = address_item;
      data_cycles = 0;
      data_error_first = 1'b0;
      ahb_taken_hcycle[data_item.id % AHB_SLOTS] = n;
      address_active = 1'b0;
      if (!data_item.foreign && data_item.write) ahb_hwdata <= data_item.wdata;
    end

    // the slave's answer in cycle n
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    bus_ready = ready;
    if (data_active && data_item.foreign) begin
      if (!fabric_quiet(n) && !(ready === 1'b1 && resp === 1'b0)) begin
        fail($sformatf("not selected: hreadyout %b hresp %b", ready, resp));
      end
      bus_ready = (data_cycles >= data_item.foreign_waits);
      data_cycles++;
    end else if (data_active && !(data_item.sel && data_item.trans[1])) begin
      if (!fabric_quiet(n) && !(ready === 1'b1 && resp === 1'b0)) begin
        fail($sformatf("IDLE or BUSY transfer not given a zero-wait OKAY: hreadyout %b hresp %b", ready, resp));
      end
    end else if (data_active) begin
      if (data_error_first && !(ready === 1'b1 && resp === 1'b1)) begin
        fail($sformatf("second cycle of an ERROR response: hreadyout %b hresp %b", ready, resp));
      end else if (!data_error_first && ready === 1'b1 && resp === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      data_error_first = (ready === 1'b0 && resp === 1'b1);
      data_cycles++;
      if (data_cycles > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to %08h held for %0d hclk cycles", data_item.addr, data_cycles));
        ahb_finish(data_item, AHB_LOST, '0);
        data_active = 1'b0;
        bus_ready = 1'b1;
      end
    end else if (n > fabric_rise_q[0] && !fabric_quiet(n) && !(ready === 1'b1 && resp === 1'b0)) begin
      fail($sformatf("idle bus: hreadyout %b hresp %b", ready, resp));
    end
    foreign_phase <= data_active && data_item.foreign;
    foreign_ready <= bus_ready;

    // address phase for cycle n
    if (!address_active && ahb_queue.size() > 0 && ahb_queue[0].not_before <= n) begin
      address_item = ahb_queue.pop_front();
      address_active = 1'b1;
      ahb_hsel <= address_item.sel;
      ahb_htrans <= address_item.trans;
      ahb_hwrite <= address_item.write;
      ahb_hsize <= address_item.size;
      ahb_haddr <= address_item.addr;
    end else if (!address_active) begin
      ahb_drive_idle();
    end

    previous_bus_ready = bus_ready;
    previous_resp = resp;
    previous_rdata = rdata;
  endtask

  task automatic ahb_engine();
    forever begin
      @(negedge hclk);
      ahb_step();
    end
  endtask

  // TRANSFER TASKS
  // The engine checks each answer against the item, which keeps these tasks small where they are inlined.
  function automatic ahb_item_t ahb_transfer_item(input bit write, input logic [31:0] addr,
                                                  input logic [31:0] wdata, input logic [2:0] size);
    ahb_item_t item;
    item.id = 0;
    item.foreign = 1'b0;
    item.foreign_waits = 0;
    item.sel = 1'b1;
    item.trans = 2'b10;
    item.write = write;
    item.size = size;
    item.addr = addr;
    item.wdata = wdata;
    item.not_before = 0;
    item.expect_resp = size == 3'b010 ? AHB_OKAY : AHB_ERROR;
    item.check_data = 1'b0;
    item.expect_data = '0;
    item.expect_mask = '0;
    return item;
  endfunction

  function automatic int ahb_submit(input ahb_item_t item);
    item.id = ahb_next_id;
    ahb_next_id++;
    ahb_done[item.id % AHB_SLOTS] = 1'b0;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(input int id);
    while (!ahb_done[id % AHB_SLOTS]) @(negedge hclk);
  endtask

  // One transfer with its expected answer, and a data check under `mask` for a read; returns its id.
  function automatic int ahb_request(input bit write, input logic [31:0] addr, input logic [31:0] data,
                                     input int expect_resp = AHB_OKAY, input logic [31:0] mask = '0,
                                     input longint not_before = 0, input logic [2:0] size = 3'b010);
    ahb_item_t item = ahb_transfer_item(write, addr, write ? data : '0, size);
    item.expect_resp = expect_resp;
    item.check_data = !write && mask != '0;
    item.expect_data = data;
    item.expect_mask = mask;
    item.not_before = not_before;
    return ahb_submit(item);
  endfunction

  function automatic string resp_name(input int resp);
    case (resp)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_LOST:  return "lost to a fabric reset";
      default:   return "either";
    endcase
  endfunction

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    ahb_wait(ahb_request(1'b1, addr, data));
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    int id = ahb_request(1'b0, addr, '0);
    ahb_wait(id);
    data = ahb_rdata[id % AHB_SLOTS];
  endtask

  task automatic reg_check(input logic [31:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hffff_ffff);
    ahb_wait(ahb_request(1'b0, addr, expected, AHB_OKAY, mask));
  endtask

  // Runs a list of register steps: a write, or a read checked under a mask.
  localparam bit SET = 1'b1;
  localparam bit CHECK = 1'b0;
  localparam logic [31:0] ALL = 32'hffff_ffff;

  typedef struct packed {
    bit          write;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
  } reg_step_t;

  task automatic reg_script(input reg_step_t steps[$]);
    foreach (steps[i]) ahb_wait(ahb_request(steps[i].write, steps[i].addr, steps[i].data, AHB_OKAY, steps[i].mask));
  endtask

  // hresetn falls at the falling edge of hclk cycle `start` or the first one after. Returns at or soon
  // after the falling edge where hresetn rises.
  task automatic fabric_reset_at(input longint start, input int length);
    fabric_reset_not_before = start;
    fabric_reset_request = length;
    @(negedge hclk);
    while (fabric_reset_request > 0 || fabric_reset_hold > 0) @(negedge hclk);
  endtask

  task automatic fabric_reset(input int length);
    fabric_reset_at(0, length);
  endtask
