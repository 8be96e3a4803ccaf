upf_version 2.1

# supply ports and nets
# VDD_SW is opened and closed outside the package by the power manager's load switch. The block holds no
# switch cell, so the switched rail enters at a supply port of its own.
create_supply_port VDD_AO
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# power domains
# The top, with the context SRAMs, APB, sequencer and clamps, stays on. The partition u_sw is the switched domain.
create_power_domain PD_AO -elements {.} -supply {primary SS_AO}
create_power_domain PD_SW -elements {u_sw} -supply {primary SS_SW}

# supply states
add_port_state VDD_AO -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0.00}

create_pst naiad_pst -supplies {VDD_AO VDD_SW VSS}
add_pst_state functional -pst naiad_pst -state {ON ON GROUND}
add_pst_state sw_off -pst naiad_pst -state {ON OFF GROUND}

# isolation
# The clamps are AND gates written in the top's RTL (qpe_iso_cell) and powered from VDD_AO. Every output of
# u_sw, scan_out included, passes one and is held at 0 while its enable is high. clamp_enable is the
# sequencer's iso_en OR the synchronized core reset, with test_mode masking both, because iso_en shifts with
# the chains in test mode. The core reset here comes from a plain two-stage synchronizer, so this enable changes
# only at a clk_core edge. The ingress ready clamp takes ingress_clamp_enable and the egress clamps in the east
# strip take egress_clamp_enable. Both are the same function of iso_en (the egress clamps' of the sequencer's
# egress copy, which always holds the same value) with the output of a reset synchronizer that falls as soon as
# rst_core_n is asserted, so that s_axis_tready and m_axis_tvalid fall at once.
set_isolation sw_outputs -domain PD_SW -applies_to outputs \
    -isolation_supply SS_AO -clamp_value 0 \
    -isolation_signal clamp_enable -isolation_sense high \
    -location parent \
    -instance {
        {u_iso_lookup_valid u_sw/lookup_valid}
        {u_iso_lookup_index u_sw/lookup_index}
        {u_iso_writeback_valid u_sw/writeback_valid}
        {u_iso_writeback_index u_sw/writeback_index}
        {u_iso_writeback_id u_sw/writeback_id}
        {u_iso_writeback_number u_sw/writeback_number}
        {u_iso_writeback_phase u_sw/writeback_phase}
        {u_iso_cancel_done u_sw/cancel_done}
        {u_iso_idle u_sw/idle}
        {u_iso_scan_out u_sw/scan_out}
    }

# The ingress ready and egress strategies name their ports, so they take precedence over the domain-wide one on
# them.
set_isolation sw_ingress -domain PD_SW \
    -elements {u_sw/s_axis_tready} \
    -isolation_supply SS_AO -clamp_value 0 \
    -isolation_signal ingress_clamp_enable -isolation_sense high \
    -location parent \
    -instance {
        {u_iso_s_axis_tready u_sw/s_axis_tready}
    }

set_isolation sw_egress -domain PD_SW \
    -elements {u_sw/m_axis_tdata u_sw/m_axis_tkeep u_sw/m_axis_tlast u_sw/m_axis_tuser u_sw/m_axis_tvalid} \
    -isolation_supply SS_AO -clamp_value 0 \
    -isolation_signal egress_clamp_enable -isolation_sense high \
    -location parent \
    -instance {
        {u_iso_m_axis_tdata u_sw/m_axis_tdata}
        {u_iso_m_axis_tkeep u_sw/m_axis_tkeep}
        {u_iso_m_axis_tlast u_sw/m_axis_tlast}
        {u_iso_m_axis_tuser u_sw/m_axis_tuser}
        {u_iso_m_axis_tvalid u_sw/m_axis_tvalid}
    }

# level shifters
# Both rails run at the same voltage at every corner, so no level shifter is needed in either direction.
set_level_shifter no_shift -domain PD_SW -applies_to both -no_shift
