# Placement guides by unit, in core coordinates: instance patterns and boxes

set guides {
  usb     {u_core.u_usb.* u_core.u_cdc.* u_core.u_cfg.* u_core.u_linemon.* u_core.u_reset_usb_side_*}
          {{0 941 544 1880}}
  control {u_core.u_msc.* u_core.u_task.* u_core.u_reset_control_*}        {{261 157 1150 826}}
  emmc    {u_core.u_emmc.* u_core.u_reset_emmc_side_*}                     {{1605 826 1880 1880} {1150 0 1880 826}}
  spine   {u_core.u_buf.* u_core.u_reset_bank_array_*}                     {{544 826 1605 1814}}
  test    {u_core.u_reset.* u_core.u_reset_test_* u_core.u_tap.* u_core.u_bist.*} {{0 0 418 418}}
}
