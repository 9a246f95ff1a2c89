+reset_lost
