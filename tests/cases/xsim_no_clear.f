+skip_clear
