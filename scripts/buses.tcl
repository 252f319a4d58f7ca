# buses of the bus plan, for the bus report and for flat timing. The bus
# report's sessions must find a bus's paths in each of its modes (the first
# gives the table's figures), and its stations are register ranks that a word
# can pass between the bus's two ends. Flat timing gives a bus's worst slack
# in flat_modes at the top, from flat_queries where these differ from the
# report's queries, and in bank_modes in the bank alone, from bank_queries.
# The flat queries of the 2 MiB arrays also end at the SRAMs' pins, which
# all_registers does not return because the SRAM Liberty has no ff group.
set buses {
  core_request {
    title "Core request" modes func flat_modes {func shift}
    queries {
      {-from {ports {core*_req_valid core*_req_data*}}}
      {-to {ports core*_req_ready}}
    }
    stations {port_request_skid g_port*.u_port.skid_*}
  }
  core_response {
    title "Core response" modes func flat_modes {func shift}
    queries {
      {-to {ports {core*_rsp_valid core*_rsp_data*}}}
      {-from {ports core*_rsp_ready}}
    }
    stations {}
  }
  issue {
    title "Issue" modes func flat_modes {func shift}
    queries {{-through {pins u_bank*/issue_*}}}
    stations {}
    bank_modes {func shift}
    bank_queries {{-from {ports issue_*}}}
  }
  result {
    title "Result" modes func flat_modes {func shift}
    queries {{-through {pins u_bank*/result_*}}}
    stations {}
    bank_modes {func shift}
    bank_queries {{-to {ports result_*}}}
  }
  array_2m_in {
    title "2 MiB array inputs" modes func flat_modes {func shift}
    queries {{-from {clock_pins_except g_lane*.u_array2m.*} -to {data_pins g_lane*.u_array2m.*}}}
    stations {}
    flat_queries {{-from {clock_pins_except g_lane*.u_array2m.*}
      -to {pins g_lane*.u_array2m.*/*_in* data_pins g_lane*.u_array2m.*}}}
  }
  array_2m_out {
    title "2 MiB array outputs" modes func flat_modes {func shift}
    queries {{-from {clock_pins g_lane*.u_array2m.*} -to {data_pins_except g_lane*.u_array2m.*}}}
    stations {}
    flat_queries {{-from {pins g_lane*.u_array2m.*/clk clock_pins g_lane*.u_array2m.*}
      -to {data_pins_except g_lane*.u_array2m.*}}}
  }
  walker_request {
    title "Walker request" modes func flat_modes {func shift}
    queries {
      {-to {ports {walker_req_valid walker_req_data*}}}
      {-from {ports walker_req_ready}}
    }
    stations {walker_request_skid u_walker.skid_*}
  }
  walker_packet {
    title "Walker packet" modes func flat_modes {func shift}
    queries {
      {-from {ports {walker_pkt_valid walker_pkt_data*}} -through {pins u_bank1/feed_in*}}
      {-to {ports walker_pkt_ready}}
    }
    stations {}
  }
  feedthrough {
    title "Feedthrough" modes func
    queries {{-through {pins u_bank1/feed_in*} -through {pins u_bank1/feed_out*}}}
    stations {}
    bank_modes {func shift}
    bank_queries {{-from {ports feed_in*} -to {ports feed_out*}}}
  }
  reset {
    title "Reset" modes func flat_modes {func shift}
    queries {{-through {pins u_bank*/rst_n}}}
    stations {}
    bank_modes {func shift}
    bank_queries {{-from {ports rst_n}}}
  }
  scan {
    title "Scan" modes {shift func} flat_modes shift
    queries {{-through {pins u_bank*/scan_in*}} {-through {pins u_bank*/scan_out*}}}
    stations {}
    bank_modes shift
    bank_queries {{-from {ports scan_in*}} {-to {ports scan_out*}}}
  }
  scan_enable {
    title "Scan enable" modes shift
    queries {{-from {ports scan_en}}}
    stations {}
  }
}

# query objects: each option takes one or more pairs of kind and patterns,
# and the objects of all its pairs are joined
proc matching {pins patterns keep} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit == $keep} {
      lappend found $pin
    }
  }
  return $found
}

proc objects {bus option spec} {
  set found {}
  foreach {kind patterns} $spec {
    switch $kind {
      ports {set part [get_ports -quiet $patterns]}
      pins {set part [get_pins -quiet $patterns]}
      clock_pins {set part [matching [all_registers -edge_triggered -clock_pins] $patterns 1]}
      clock_pins_except {set part [matching [all_registers -edge_triggered -clock_pins] $patterns 0]}
      data_pins {set part [matching [all_registers -edge_triggered -data_pins] $patterns 1]}
      data_pins_except {set part [matching [all_registers -edge_triggered -data_pins] $patterns 0]}
      default {fail "bus $bus: unknown object kind $kind"}
    }
    if {![llength $part]} {
      fail "bus $bus: $option $kind {$patterns} matches nothing"
    }
    lappend found {*}$part
  }
  if {![llength $found]} {
    fail "bus $bus: $option {$spec} matches nothing"
  }
  return $found
}

proc resolve {bus query} {
  set resolved {}
  foreach {option spec} $query {
    if {$option ni {-from -through -to}} {
      fail "bus $bus: unknown option $option"
    }
    lappend resolved $option [objects $bus $option $spec]
  }
  return $resolved
}
