# ============================================================================
# rev1_settings.tcl  Settings of the release 1.1 metal-only change
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The change starts from release 1.0's routed database as make rebuilds it
# from the unpatched sources, which must write exactly release 1.0's DEF.
set rev1_start_db      $::env(REV1_START_DB)
set rev1_start_def     $::env(REV1_START_DEF)
set rev1_start_spef    $::env(REV1_START_SPEF)
set rev1_release_md5   6a7033e92c81b9d35808fb07be63e4d0

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------

# STATUS[4] is REVISION[0], the only bit of the field that becomes 1
set rev1_port          {hrdata[4]}
set rev1_address_flops {u_regs.phase_addr[4]$_DFFE_PP_ u_regs.phase_addr[3]$_DFFE_PP_ u_regs.phase_addr[2]$_DFFE_PP_}

# New nets of the change
set rev1_mux_net       rev1_hrdata4_mux
set rev1_mux_n_net     rev1_hrdata4_mux_n

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# An inverter and an OAI21 of one cluster, the nearest to the read
# multiplexer that has both free
set rev1_spare_kinds   {inv oai21}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set rev1_bottom_layer  M2
set rev1_top_layer     M7

# The touched nets keep below the core_clk trunk on M6, which runs over the
# cluster
set rev1_net_layers    M2-M5
