-- ============================================================================
-- pipeline.m : context bank update pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Address 0 is (s0, v3), address 1 is (s1, v3) and address 2 is (s0, v4).
const
  ADDRESS_COUNT : 3;
  VALUE_COUNT   : 4;   -- counters modulo 4

type
  address_t : 0 .. ADDRESS_COUNT - 1;
  request_t : 0 .. ADDRESS_COUNT;       -- ADDRESS_COUNT is an idle cycle
  value_t   : 0 .. VALUE_COUNT - 1;

var
  -- Bank macro
  bank        : array [address_t] of value_t;
  read_data   : value_t;                -- output register of the macro

  -- Update stage: the request whose read was issued in the last cycle
  update_valid   : boolean;
  update_address : address_t;

  -- Bypass: the update of the last cycle
  bypass_valid   : boolean;
  bypass_address : address_t;
  bypass_value   : value_t;

  -- Register port read waiting for the macro output
  register_valid   : boolean;
  register_address : address_t;
  register_low     : value_t;          -- ghost: counter before the read edge
  register_high    : value_t;          -- ghost: counter after the read edge

  -- Ghost counters: every increment requested so far
  ghost : array [address_t] of value_t;

-- ============================================================================
-- Initial state
-- ============================================================================

startstate "empty pipeline"
  for a : address_t do
    bank[a] := 0;
    ghost[a] := 0;
  end;
  undefine read_data;
  update_valid := false;
  undefine update_address;
  bypass_valid := false;
  undefine bypass_address;
  undefine bypass_value;
  register_valid := false;
  undefine register_address;
  undefine register_low;
  undefine register_high;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- The owner may issue a read for a new request, or else the register port
-- may issue one. Both reads and the update write take effect at the clock
-- edge that ends the cycle, and a read in the cycle of a write to the same
-- entry returns the old contents, as the macro does.
ruleset request : request_t do
  ruleset register_request : request_t do
    rule "core cycle"
      request = ADDRESS_COUNT | register_request = ADDRESS_COUNT
    ==>
    var
      base       : value_t;
      result     : value_t;
      old_bank   : array [address_t] of value_t;
      pending    : value_t;
    begin
      -- Register port takes the data read in the last cycle
      if register_valid then
        assert read_data = register_low | read_data = register_high
          "register read returned a value the counter never had";
        register_valid := false;
        undefine register_address;
        undefine register_low;
        undefine register_high;
      end;

      -- Update stage
      if update_valid then
        if bypass_valid & bypass_address = update_address then
          base := bypass_value;
        else
          base := read_data;
        end;
        result := (base + 1) % VALUE_COUNT;
      end;

      -- Clock edge: reads see the bank before the write
      old_bank := bank;
      undefine read_data;
      if request != ADDRESS_COUNT then
        read_data := old_bank[request];
      elsif register_request != ADDRESS_COUNT then
        read_data := old_bank[register_request];
        pending := 0;
        if update_valid & update_address = register_request then
          pending := 1;
        end;
        register_valid := true;
        register_address := register_request;
        register_low := (ghost[register_request] + VALUE_COUNT - pending) % VALUE_COUNT;
        register_high := ghost[register_request];
      end;

      if update_valid then
        bank[update_address] := result;
        bypass_valid := true;
        bypass_address := update_address;
        bypass_value := result;
      else
        bypass_valid := false;
        undefine bypass_address;
        undefine bypass_value;
      end;

      if request != ADDRESS_COUNT then
        update_valid := true;
        update_address := request;
        ghost[request] := (ghost[request] + 1) % VALUE_COUNT;
      else
        update_valid := false;
        undefine update_address;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- After every edge, each entry holds every increment but the one still in
-- the update stage.
invariant "no increment is lost"
  forall a : address_t do
    (update_valid & update_address = a
       -> (bank[a] + 1) % VALUE_COUNT = ghost[a])
    &
    (!(update_valid & update_address = a)
       -> bank[a] = ghost[a])
  end;

cover "alternating sublinks back to back"
  bypass_valid & update_valid & bypass_address != update_address;

cover "same entry back to back"
  bypass_valid & update_valid & bypass_address = update_address;

cover "register read returns"
  register_valid;
