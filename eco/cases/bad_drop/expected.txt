read 24: got 00000001 resp 0, expected 00000002 (mask 0000ffff)
