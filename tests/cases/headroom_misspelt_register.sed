s/read_register\*\/D/read_registers*\/D/
