s/^  PIN pe_drv_fire\[0\]$/  PIN pe_drv_fire_swap/
s/^  END pe_drv_fire\[0\]$/  END pe_drv_fire_swap/
s/^  PIN pe_drv_fire\[1\]$/  PIN pe_drv_fire[0]/
s/^  END pe_drv_fire\[1\]$/  END pe_drv_fire[0]/
s/^  PIN pe_drv_fire_swap$/  PIN pe_drv_fire[1]/
s/^  END pe_drv_fire_swap$/  END pe_drv_fire[1]/
s/^  PIN apb_pready$/  PIN apb_ready/
s/^  END apb_pready$/  END apb_ready/
