# Bank 3's capture enable held low, so its lanes keep an old word
connect -port $driver$g_bank[3].u_bank.macro_read D 1'0
