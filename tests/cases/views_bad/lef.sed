# the pin of emu_tx_ready taken out of the abstract
/^  PIN emu_tx_ready$/,/^  END emu_tx_ready$/d
