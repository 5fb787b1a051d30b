# ============================================================================
# rev1_settings.tcl  Settings of the release 1.1 metal-only change
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The change starts from level gse's routed database as make rebuilds it
# from the unpatched sources, which must write exactly this DEF.
set rev1_start_db      $::env(REV1_START_DB)
set rev1_start_def     $::env(REV1_START_DEF)
set rev1_start_spef    $::env(REV1_START_SPEF)
set rev1_release_md5   e5cc26856122ed69a27e44d7305aef7b

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------

# STATUS[4] is REVISION[0], the only bit of the field that becomes 1
set rev1_port          {hrdata[4]}
set rev1_address_flops {u_regs.phase_addr[4]$_DFFE_PP_ u_regs.phase_addr[3]$_DFFE_PP_ u_regs.phase_addr[2]$_DFFE_PP_}

# New nets of the change
set rev1_mux_net       rev1_hrdata4_mux
set rev1_mux_n_net     rev1_hrdata4_mux_n
set rev1_decode_net    rev1_status_decode

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A NAND2, an inverter and an OAI21 of one cluster, the nearest to the
# read multiplexer that has all three free
set rev1_spare_kinds   {nand2 inv oai21}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set rev1_bottom_layer  M2
set rev1_top_layer     M7

# The touched nets keep below the core_clk trunk on M6, which runs over the
# cluster
set rev1_net_layers    M2-M5
