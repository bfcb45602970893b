# Pad order on each side of the ring

namespace eval ring {
  proc bus {name} {
    set pads {}
    foreach bit {0 1 2 3 4 5 6 7} {
      lappend pads u_pad_${name}_$bit
    }
    return $pads
  }

  proc lane {data strobe clock} {
    set bits [bus $data]
    return [concat [lrange $bits 0 3] u_pad_$clock u_pad_$strobe [lrange $bits 4 7]]
  }

  # West and east sides run from south to north, north and south from west to
  # east. Each forwarded or received clock sits in the middle of its lane.
  variable order [dict create]

  dict set order west [concat \
    u_pad_host_out_ready u_pad_host_out_valid [bus host_out_data] \
    u_pad_iovss_west1 u_pad_iovdd_west1 \
    [bus host_in_data] u_pad_host_in_valid u_pad_host_in_ready]

  dict set order south [concat \
    [lane rx1_data rx1_strobe rx_clk1] \
    u_pad_vdd_south1 u_pad_vss_south1 \
    [lane rx0_data rx0_strobe rx_clk0]]

  dict set order east [concat \
    u_pad_scan_en u_pad_test_mode u_pad_rst_n \
    u_pad_vss_east1 u_pad_vdd_east1 u_pad_iovss_east1 u_pad_iovdd_east1 u_pad_iovss_east2 \
    [lane tx0_data tx0_strobe tx0_clk] \
    u_pad_iovdd_east2]

  dict set order north [concat \
    u_pad_hclk u_pad_iovss_north1 u_pad_iovdd_north1 u_pad_vdd_north1 u_pad_vss_north1 \
    u_pad_iovss_north2 u_pad_vdd_north2 u_pad_vss_north2 u_pad_start u_pad_core_clk \
    [lane tx1_data tx1_strobe tx1_clk] \
    u_pad_vclk]

  # The pad placed at the middle of each side. core_clk is the north centre,
  # so lane 1 and vclk share the north-east half at a tighter pitch.
  variable anchor [dict create west 10.5 south 10.5 east 9.0 north 9]
}
