# Global-route guides of a saved layout

read_db $::env(GUIDE_LAYOUT)
write_guides $::env(GUIDE_FILE)
