+incdir+../../cases
../../../rtl/common/msrx_pkg.sv
../../../tb/msrx_tb_gcm_pkg.sv
tb_gcm_pkg.sv
