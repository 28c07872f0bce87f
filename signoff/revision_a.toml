# Revision A: nothing beyond the common configuration
