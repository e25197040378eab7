s/assign busy = (toggle != settled_sync) || retake_sync;/assign busy = (toggle != settled_sync);/
