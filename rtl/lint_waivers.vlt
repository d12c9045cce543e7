`verilator_config
// Waivers for `make rtl-lint` (Verilator -Wall on the frozen RTL). Each names its rule, file and
// signal, with the reason from doc/interface.rst or the RTL; any other warning still fails the lint.

// scan_in is read only by the scan chains that the flow stitches after synthesis
// (doc/interface.rst, Ports); the RTL's scan_out is the chains' tie-off.
lint_off -rule UNUSEDSIGNAL -file "*/trg.sv" -match "*'scan_in'*"

// Rows 0 and 7 centre no patch (g_no_patch), so their slices leave the neighbour rows' sums and
// the threshold copy unread; rows 1 to 6 read them.
lint_off -rule UNUSEDSIGNAL -file "*/trg_slice.sv" -match "*'sums_above'*"
lint_off -rule UNUSEDSIGNAL -file "*/trg_slice.sv" -match "*'sums_below'*"
lint_off -rule UNUSEDSIGNAL -file "*/trg_slice.sv" -match "*'threshold_local'*"

// A histogram word holds ToT 2a and 2a+1, so each pixel's ToT bit 0 is not read
// (doc/interface.rst, Histograms); registers are word-aligned, so address bits 1:0 are not
// read; the bank's only written field is BANK_CLEAR bit 0.
lint_off -rule UNUSEDSIGNAL -file "*/trg_hist_bank.sv" -match "*'tot_value'[42,36,30,24,18,12,6,0]*"
lint_off -rule UNUSEDSIGNAL -file "*/trg_hist_bank.sv" -match "*'bus_address'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/trg_hist_bank.sv" -match "*'bus_wdata'[31:1]*"

// Port B of each SRAM is its write port and is never read (B_REN tied low).
lint_off -rule PINCONNECTEMPTY -file "*/trg_hist_ram.sv" -match "*'B_DOUT'*"
