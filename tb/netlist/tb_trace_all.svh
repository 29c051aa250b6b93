  // every record captured: any record triggers, and the window after the
  // trigger is longer than the trace of a short case
  task automatic trace_capture_all();
    host_write(16'h3c1c, 32'd4095);
    host_write(16'h3c00, 32'h1);
  endtask
